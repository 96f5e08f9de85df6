// Bridleway-RPC compositor

module rpc_top
  import rpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   src_valid,
  output logic                   src_ready,
  input  logic [1:0]             src_type,
  input  logic [127:0]           src_data,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [127:0]           out_data,

  input  logic                   disp_frame_start,
  input  logic                   disp_stall,

  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [3:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,

  input  logic                   scan_en,
  // Only the tile chains are wired here. The top's own chains are stitched
  // in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  localparam int RESET_GROUPS = (LANES + 3) / 4;

  logic                       core_port_rst_n;
  logic [RESET_GROUPS:0]      core_stretched_rst_n;
  logic [LANES-1:0]           tile_rst_n;
  logic [LANES-1:0]           lane_rst_n;
  logic                       frame_rst_n;
  logic                       source_rst_n;
  logic                       band_rst_n;
  logic                       fill_rst_n;
  logic                       dispatch_rst_n;
  logic                       rob_rst_n;
  logic                       xbar_rst_n;
  logic                       config_rst_n;

  // configuration crossing
  logic                       snap_req;
  logic                       snap_ack;
  logic [11:0]                snap_height;
  logic [7:0]                 snap_stripes;
  logic [15:0]                snap_threshold;
  logic                       status_req;
  logic [25:0]                status_data;
  logic                       status_ack;

  // frame
  logic                       stall;
  logic                       frame_go;
  logic [12:0]                height;
  logic [11:0]                height_last;
  logic [7:0]                 stripes_last;
  logic [15:0]                threshold;
  logic                       frame_done;

  // receiver and band
  logic                       fill_ok;
  logic                       stripe_advance;
  logic [11:0]                fill_row;
  logic                       fill_ahead;
  logic                       header_we;
  logic                       header_layer;
  logic [2:0]                 header_slot;
  logic [95:0]                header_data;
  logic                       depth_valid;
  logic [7:0]                 depth_addr;
  logic [127:0]               depth_data;
  logic                       color_valid;
  logic                       color_parity;
  logic [7:0]                 color_word;
  logic                       color_row_end;
  logic [127:0]               color_data;
  logic [FILL_GROUPS-1:0]     group_valid;
  logic [FILL_GROUPS*8-1:0]   group_addr;
  logic [FILL_GROUPS*128-1:0] group_data;
  logic                       wr_valid;
  logic                       wr_parity;
  logic [7:0]                 wr_word;
  logic [127:0]               wr_data;
  logic                       row_written;
  logic                       depth_written;
  logic                       hold_valid;
  logic [2:0]                 hold_slot;
  logic [1:0]                 grant_valid;
  logic [1:0]                 grant_parity;

  // dispatch and reorder buffer
  logic                       dispatch_ok;
  logic [12:0]                dispatch_row;
  logic                       fire;
  logic                       fire_parity;
  logic [LANES-1:0]           credit_return;
  logic                       rob_release;

  // chains, index 0 at the west end
  logic                       setup_valid [LANES+1];
  logic [LANE_W-1:0]          setup_lane [LANES+1];
  logic [JOB_W-1:0]           setup_job [LANES+1];
  logic                       result_valid [LANES+1];
  logic [TAG_W-1:0]           result_tag [LANES+1];
  logic [31:0]                result_pixel [LANES+1];
  logic [LANES-1:0]           result_credit [LANES+1];

  // lane ports
  logic [LANES-1:0]           depth_rd;
  logic [LANES*8-1:0]         lane_depth_addr;
  logic [LANES-1:0]           depth_rvalid;
  logic [LANES*128-1:0]       depth_rdata;
  logic [LANES-1:0]           lane_req_valid;
  logic [LANES-1:0]           lane_req_ready;
  logic [LANES*CREQ_W-1:0]    lane_req_addr;
  logic [LANES-1:0]           lane_rsp_valid;
  logic [LANES*128-1:0]       lane_rsp_data;

  // Synchronize and distribute the resets
  rpc_top_reset #(
    .COPIES (RESET_GROUPS + 1)
  ) u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .port_rst_n  (core_port_rst_n),
    .rst_n       (core_stretched_rst_n)
  );

  rpc_top_reset_tree #(
    .GROUPS (RESET_GROUPS)
  ) u_core_reset_tree (
    .clk            (clk),
    .rst_n          (core_stretched_rst_n),
    .tile_rst_n     (tile_rst_n),
    .lane_rst_n     (lane_rst_n),
    .frame_rst_n    (frame_rst_n),
    .source_rst_n   (source_rst_n),
    .band_rst_n     (band_rst_n),
    .fill_rst_n     (fill_rst_n),
    .dispatch_rst_n (dispatch_rst_n),
    .rob_rst_n      (rob_rst_n),
    .xbar_rst_n     (xbar_rst_n)
  );

  rpc_top_reset u_config_reset (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .port_rst_n  (),
    .rst_n       (config_rst_n)
  );

  // Keep the registers on cfg_clk
  rpc_top_config u_config (
    .cfg_clk        (cfg_clk),
    .rst_n          (config_rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .snap_req       (snap_req),
    .snap_ack       (snap_ack),
    .snap_height    (snap_height),
    .snap_stripes   (snap_stripes),
    .snap_threshold (snap_threshold),
    .status_req     (status_req),
    .status_data    (status_data),
    .status_ack     (status_ack)
  );

  // Control frames, snapshots and status
  rpc_top_frame u_frame (
    .clk              (clk),
    .rst_n            (frame_rst_n),
    .scan_en          (scan_en),
    .disp_frame_start (disp_frame_start),
    .disp_stall       (disp_stall),
    .stall            (stall),
    .snap_req         (snap_req),
    .snap_ack         (snap_ack),
    .snap_height      (snap_height),
    .snap_stripes     (snap_stripes),
    .snap_threshold   (snap_threshold),
    .status_req       (status_req),
    .status_data      (status_data),
    .status_ack       (status_ack),
    .frame_go         (frame_go),
    .height           (height),
    .height_last      (height_last),
    .stripes_last     (stripes_last),
    .threshold        (threshold),
    .frame_done       (frame_done)
  );

  // Receive the source stream
  rpc_top_source u_source (
    .clk            (clk),
    .rst_n          (source_rst_n),
    .port_rst_n     (core_port_rst_n),
    .scan_en        (scan_en),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_type       (src_type),
    .src_data       (src_data),
    .frame_go       (frame_go),
    .height_last    (height_last),
    .stripes_last   (stripes_last),
    .fill_ok        (fill_ok),
    .stripe_advance (stripe_advance),
    .fill_row       (fill_row),
    .fill_ahead     (fill_ahead),
    .header_we      (header_we),
    .header_layer   (header_layer),
    .header_slot    (header_slot),
    .header_data    (header_data),
    .depth_valid    (depth_valid),
    .depth_addr     (depth_addr),
    .depth_data     (depth_data),
    .color_valid    (color_valid),
    .color_parity   (color_parity),
    .color_word     (color_word),
    .color_row_end  (color_row_end),
    .color_data     (color_data)
  );

  // Pace fills and dispatch over the band
  rpc_top_band u_band (
    .clk                 (clk),
    .rst_n               (band_rst_n),
    .frame_go            (frame_go),
    .height              (height),
    .stripes_last        (stripes_last),
    .fill_row            (fill_row),
    .fill_ahead          (fill_ahead),
    .row_written         (row_written),
    .depth_written       (depth_written),
    .fill_ok             (fill_ok),
    .dispatch_row        (dispatch_row),
    .dispatch_fire       (fire),
    .dispatch_parity     (fire_parity),
    .dispatch_ok         (dispatch_ok),
    .stripe_advance      (stripe_advance),
    .grant_valid         (grant_valid),
    .grant_parity        (grant_parity),
    .hold_valid          (hold_valid),
    .hold_slot           (hold_slot)
  );

  // Distribute the fill writes
  rpc_top_fill u_fill (
    .clk           (clk),
    .rst_n         (fill_rst_n),
    .scan_en       (scan_en),
    .depth_valid   (depth_valid),
    .depth_addr    (depth_addr),
    .depth_data    (depth_data),
    .group_valid   (group_valid),
    .group_addr    (group_addr),
    .group_data    (group_data),
    .color_valid   (color_valid),
    .color_parity  (color_parity),
    .color_word    (color_word),
    .color_row_end (color_row_end),
    .color_data    (color_data),
    .wr_valid      (wr_valid),
    .wr_parity     (wr_parity),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .row_written   (row_written),
    .depth_written (depth_written)
  );

  // Dispatch pixels to the lanes
  rpc_top_dispatch u_dispatch (
    .clk                 (clk),
    .rst_n               (dispatch_rst_n),
    .scan_en             (scan_en),
    .frame_go            (frame_go),
    .stripe_advance      (stripe_advance),
    .height_last         (height_last),
    .threshold           (threshold),
    .stall               (stall),
    .dispatch_ok         (dispatch_ok),
    .dispatch_row        (dispatch_row),
    .fire                (fire),
    .fire_parity         (fire_parity),
    .header_we           (header_we),
    .header_layer        (header_layer),
    .header_slot         (header_slot),
    .header_data         (header_data),
    .credit_return       (credit_return),
    .rob_release         (rob_release),
    .setup_valid         (setup_valid[0]),
    .setup_lane          (setup_lane[0]),
    .setup_job           (setup_job[0])
  );

  // Reorder results into output beats
  rpc_top_rob u_rob (
    .clk           (clk),
    .rst_n         (rob_rst_n),
    .port_rst_n    (core_port_rst_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid[0]),
    .result_tag    (result_tag[0]),
    .result_pixel  (result_pixel[0]),
    .result_credit (result_credit[0]),
    .credit_return (credit_return),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .frame_go      (frame_go),
    .height_last   (height_last),
    .stripes_last  (stripes_last),
    .rob_release   (rob_release),
    .frame_done    (frame_done)
  );

  // Read color through the crossbar
  rpc_color_xbar u_xbar (
    .clk            (clk),
    .rst_n          (xbar_rst_n),
    .lane_rst_n     (lane_rst_n),
    .scan_en        (scan_en),
    .lane_req_valid (lane_req_valid),
    .lane_req_ready (lane_req_ready),
    .lane_req_addr  (lane_req_addr),
    .lane_rsp_valid (lane_rsp_valid),
    .lane_rsp_data  (lane_rsp_data),
    .wr_valid       (wr_valid),
    .wr_parity      (wr_parity),
    .wr_word        (wr_word),
    .wr_data        (wr_data),
    .grant_valid    (grant_valid),
    .grant_parity   (grant_parity),
    .hold_valid     (hold_valid),
    .hold_slot      (hold_slot)
  );

  // Start the result chain empty at the east end
  assign result_valid[LANES] = 1'b0;
  assign result_tag[LANES] = '0;
  assign result_pixel[LANES] = '0;
  assign result_credit[LANES] = '0;

  // Build the tile row, tile 0 at the west end
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rpc_top_depth_port u_depth_port (
      .clk          (clk),
      .rst_n        (lane_rst_n[lane]),
      .scan_en      (scan_en),
      .fill_valid   (group_valid[lane/4]),
      .fill_addr    (group_addr[(lane/4)*8 +: 8]),
      .fill_data    (group_data[(lane/4)*128 +: 128]),
      .depth_rd     (depth_rd[lane]),
      .depth_addr   (lane_depth_addr[lane*8 +: 8]),
      .depth_rvalid (depth_rvalid[lane]),
      .depth_rdata  (depth_rdata[lane*128 +: 128])
    );

    rpc_tile u_tile (
      .clk               (clk),
      .rst_n             (tile_rst_n[lane]),
      .scan_en           (scan_en),
      .scan_in           (scan_in[2*lane +: 2]),
      .scan_out          (scan_out[2*lane +: 2]),
      .lane_id           (LANE_W'(lane)),
      .setup_in_valid    (setup_valid[lane]),
      .setup_in_lane     (setup_lane[lane]),
      .setup_in_job      (setup_job[lane]),
      .setup_out_valid   (setup_valid[lane+1]),
      .setup_out_lane    (setup_lane[lane+1]),
      .setup_out_job     (setup_job[lane+1]),
      .result_in_valid   (result_valid[lane+1]),
      .result_in_tag     (result_tag[lane+1]),
      .result_in_pixel   (result_pixel[lane+1]),
      .result_in_credit  (result_credit[lane+1]),
      .result_out_valid  (result_valid[lane]),
      .result_out_tag    (result_tag[lane]),
      .result_out_pixel  (result_pixel[lane]),
      .result_out_credit (result_credit[lane]),
      .depth_rd          (depth_rd[lane]),
      .depth_addr        (lane_depth_addr[lane*8 +: 8]),
      .depth_rvalid      (depth_rvalid[lane]),
      .depth_rdata       (depth_rdata[lane*128 +: 128]),
      .color_req_valid   (lane_req_valid[lane]),
      .color_req_addr    (lane_req_addr[lane*CREQ_W +: CREQ_W]),
      .color_req_ready   (lane_req_ready[lane]),
      .color_rsp_valid   (lane_rsp_valid[lane]),
      .color_rsp_data    (lane_rsp_data[lane*128 +: 128])
    );
  end

  // Tie off the top's own chains
  assign scan_out[SCAN_CHAINS-1:2*LANES] = '0;

endmodule
