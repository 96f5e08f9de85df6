// Bridleway-RPC march tile

module rpc_tile
  import rpc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]        scan_out,
  input  logic [LANE_W-1:0] lane_id,

  input  logic              setup_in_valid,
  input  logic [LANE_W-1:0] setup_in_lane,
  input  logic [JOB_W-1:0]  setup_in_job,
  output logic              setup_out_valid,
  output logic [LANE_W-1:0] setup_out_lane,
  output logic [JOB_W-1:0]  setup_out_job,

  input  logic              result_in_valid,
  input  logic [TAG_W-1:0]  result_in_tag,
  input  logic [31:0]       result_in_pixel,
  input  logic [LANES-1:0]  result_in_credit,
  output logic              result_out_valid,
  output logic [TAG_W-1:0]  result_out_tag,
  output logic [31:0]       result_out_pixel,
  output logic [LANES-1:0]  result_out_credit,

  output logic              depth_rd,
  output logic [7:0]        depth_addr,
  input  logic              depth_rvalid,
  input  logic [127:0]      depth_rdata,

  output logic              color_req_valid,
  output logic [CREQ_W-1:0] color_req_addr,
  input  logic              color_req_ready,
  input  logic              color_rsp_valid,
  input  logic [127:0]      color_rsp_data
);

  logic                    reset_n;
  logic [LANE_W-1:0]       lane;

  logic                    take;
  job_t                    job;
  logic [CONTEXTS-1:0]     allocated;
  logic                    waiting_any;
  logic [1:0]              waiting_first;
  job_t [CONTEXTS-1:0]     jobs;
  logic                    entry;

  logic                    request_room;
  logic                    result_room;
  logic                    handoff;
  logic [1:0]              handoff_ctx;
  logic                    handoff_layer;
  logic signed [ACC_W-1:0] handoff_ax;
  logic signed [ACC_W-1:0] handoff_ay;
  bracket_t                handoff_lo;
  bracket_t                handoff_hi;

  logic                    request_valid;
  logic [CREQ_W-1:0]       request_addr;
  logic [1:0]              request_ctx;
  logic                    request_layer;
  logic [TAG_W-1:0]        request_tag;
  logic [5:0]              request_fx;
  logic [5:0]              request_fy;
  logic                    release_valid;

  logic                    response;
  logic                    pending;
  logic [1:0]              head_ctx;
  logic                    head_layer;
  logic [TAG_W-1:0]        head_tag;
  logic [5:0]              head_fx;
  logic [5:0]              head_fy;

  logic                    color_valid;
  logic [1:0]              color_ctx;
  logic                    color_layer;
  logic [TAG_W-1:0]        color_tag;
  logic [31:0]             color;

  logic                    result_valid;
  logic [TAG_W-1:0]        result_tag;
  logic [31:0]             result_pixel;

  // register the reset at the pin
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the lane number at the pin too.
  // The top ties it to a different constant in each instance, which would cut different paths out of the lane
  // compare and the credit bits of each copy. Behind a register every copy keeps the same logic, so the tile's
  // one timing view holds for all of them.
  always_ff @(posedge clk) begin
    lane <= lane_id;
  end

  // The constraints take paths from the lane register as false, which holds only while it never changes.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) $stable(lane))
    else $error("lane register changed after reset");

  // Scan chains are stitched in the layout, so the outputs are tied off here.
  assign scan_out = '0;

  rpc_tile_setup u_setup (
    .clk             (clk),
    .rst_n           (reset_n),
    .lane_id         (lane),
    .setup_in_valid  (setup_in_valid),
    .setup_in_lane   (setup_in_lane),
    .setup_in_job    (setup_in_job),
    .setup_out_valid (setup_out_valid),
    .setup_out_lane  (setup_out_lane),
    .setup_out_job   (setup_out_job),
    .take            (take),
    .job             (job)
  );

  rpc_tile_jobs u_jobs (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .take          (take),
    .job           (job),
    .entry         (entry),
    .release_valid (release_valid),
    .release_ctx   (request_ctx),
    .allocated     (allocated),
    .waiting_any   (waiting_any),
    .waiting_first (waiting_first),
    .jobs          (jobs)
  );

  rpc_tile_search u_search (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .allocated     (allocated),
    .waiting_any   (waiting_any),
    .waiting_first (waiting_first),
    .jobs          (jobs),
    .entry         (entry),
    .depth_rd      (depth_rd),
    .depth_addr    (depth_addr),
    .depth_rvalid  (depth_rvalid),
    .depth_rdata   (depth_rdata),
    .request_room  (request_room),
    .result_room   (result_room),
    .handoff       (handoff),
    .handoff_ctx   (handoff_ctx),
    .handoff_layer (handoff_layer),
    .handoff_ax    (handoff_ax),
    .handoff_ay    (handoff_ay),
    .handoff_lo    (handoff_lo),
    .handoff_hi    (handoff_hi)
  );

  rpc_tile_footprint u_footprint (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .handoff       (handoff),
    .handoff_ctx   (handoff_ctx),
    .handoff_layer (handoff_layer),
    .handoff_ax    (handoff_ax),
    .handoff_ay    (handoff_ay),
    .handoff_lo    (handoff_lo),
    .handoff_hi    (handoff_hi),
    .jobs          (jobs),
    .request_valid (request_valid),
    .request_addr  (request_addr),
    .request_ctx   (request_ctx),
    .request_layer (request_layer),
    .request_tag   (request_tag),
    .request_fx    (request_fx),
    .request_fy    (request_fy)
  );

  // release on the front layer request
  assign release_valid = request_valid && request_layer;

  rpc_tile_request u_request (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .handoff         (handoff),
    .request_valid   (request_valid),
    .request_addr    (request_addr),
    .request_ctx     (request_ctx),
    .request_layer   (request_layer),
    .request_tag     (request_tag),
    .request_fx      (request_fx),
    .request_fy      (request_fy),
    .color_req_valid (color_req_valid),
    .color_req_addr  (color_req_addr),
    .color_req_ready (color_req_ready),
    .response        (response),
    .room            (request_room),
    .pending         (pending),
    .head_ctx        (head_ctx),
    .head_layer      (head_layer),
    .head_tag        (head_tag),
    .head_fx         (head_fx),
    .head_fy         (head_fy)
  );

  rpc_tile_filter u_filter (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .color_rsp_valid (color_rsp_valid),
    .color_rsp_data  (color_rsp_data),
    .pending         (pending),
    .head_ctx        (head_ctx),
    .head_layer      (head_layer),
    .head_tag        (head_tag),
    .head_fx         (head_fx),
    .head_fy         (head_fy),
    .response        (response),
    .color_valid     (color_valid),
    .color_ctx       (color_ctx),
    .color_layer     (color_layer),
    .color_tag       (color_tag),
    .color           (color)
  );

  rpc_tile_blend u_blend (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .color_valid  (color_valid),
    .color_ctx    (color_ctx),
    .color_layer  (color_layer),
    .color_tag    (color_tag),
    .color        (color),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_pixel (result_pixel)
  );

  rpc_tile_results u_results (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .lane_id           (lane),
    .reserve           (handoff && handoff_layer),
    .room              (result_room),
    .result_valid      (result_valid),
    .result_tag        (result_tag),
    .result_pixel      (result_pixel),
    .release_valid     (release_valid),
    .result_in_valid   (result_in_valid),
    .result_in_tag     (result_in_tag),
    .result_in_pixel   (result_in_pixel),
    .result_in_credit  (result_in_credit),
    .result_out_valid  (result_out_valid),
    .result_out_tag    (result_out_tag),
    .result_out_pixel  (result_out_pixel),
    .result_out_credit (result_out_credit)
  );

endmodule
