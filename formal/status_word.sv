// Status word of the frame control

module status_word_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // display timing
  input  logic        disp_frame_start,
  input  logic        disp_stall,

  // configuration side of the snapshot and status handshakes
  input  logic        snap_ack,
  input  logic [11:0] snap_height,
  input  logic [7:0]  snap_stripes,
  input  logic [15:0] snap_threshold,
  input  logic        status_ack,

  // reorder buffer
  input  logic        frame_done
);

  logic        status_req;
  logic [25:0] status_data;

  rpc_top_frame u_frame (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .disp_frame_start (disp_frame_start),
    .disp_stall       (disp_stall),
    .stall            (),
    .snap_req         (),
    .snap_ack         (snap_ack),
    .snap_height      (snap_height),
    .snap_stripes     (snap_stripes),
    .snap_threshold   (snap_threshold),
    .status_req       (status_req),
    .status_data      (status_data),
    .status_ack       (status_ack),
    .frame_go         (),
    .height           (),
    .height_last      (),
    .stripes_last     (),
    .threshold        (),
    .frame_done       (frame_done)
  );

  // Synchronize the acknowledge as the frame control does
  // The frame control's own synchronizer cannot be named from here, because the RTL is read on its own. This
  // copy holds the same value from the third cycle on, whatever both start with.
  logic ack_meta_q;
  logic ack_synced_q;

  always_ff @(posedge clk) begin
    ack_meta_q <= status_ack;
    ack_synced_q <= ack_meta_q;
  end

  // Keep the values of the last cycle
  logic [1:0]  cycle_q = 2'd0;
  logic        last_req_q;
  logic [25:0] last_data_q;
  logic        last_ack_synced_q;
  logic        last_rst_n_q;

  always_ff @(posedge clk) begin
    if (cycle_q != 2'd3) begin
      cycle_q <= cycle_q + 2'd1;
    end
    last_req_q <= status_req;
    last_data_q <= status_data;
    last_ack_synced_q <= ack_synced_q;
    last_rst_n_q <= rst_n;
  end

  // Check the word and the request at every edge
  always_comb begin
    if (cycle_q != 2'd0 && status_data != last_data_q) begin
      assert (status_req && !last_req_q);
    end
    if (cycle_q == 2'd3 && status_req && !last_req_q) begin
      assert (!last_ack_synced_q);
    end
    if (cycle_q == 2'd3 && !status_req && last_req_q) begin
      assert (last_ack_synced_q);
    end
  end

  // Reach a new word, a word raised in reset and a request dropped again
  always_comb begin
    if (cycle_q == 2'd3) begin
      cover (status_req && !last_req_q && status_data != last_data_q && status_data != '0);
      cover (status_req && !last_req_q && !last_rst_n_q && status_data == '0 && last_data_q != '0);
      cover (!status_req && last_req_q);
    end
  end

endmodule
