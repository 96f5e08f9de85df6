// Receiver against its stripe counter mutant

module stripe_mutant_miter #(
  parameter bit INVARIANTS = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // source stream
  input  logic         src_valid,
  input  logic [1:0]   src_type,
  input  logic [127:0] src_data,

  // display timing
  input  logic         disp_frame_start,
  input  logic         disp_stall,

  // configuration side of the snapshot and status handshakes
  input  logic         snap_ack,
  input  logic [11:0]  snap_height,
  input  logic [7:0]   snap_stripes,
  input  logic [15:0]  snap_threshold,
  input  logic         status_ack,

  // reorder buffer, fill, dispatch and crossbar, left free
  input  logic         frame_done,
  input  logic         row_written,
  input  logic         depth_written,
  input  logic [12:0]  dispatch_row,
  input  logic         dispatch_fire,
  input  logic         dispatch_parity,
  input  logic [1:0]   grant_valid,
  input  logic [1:0]   grant_parity
);

  logic         frame_go;
  logic [12:0]  height;
  logic [11:0]  height_last;
  logic [7:0]   stripes_last;
  logic         fill_ok;
  logic         stripe_advance;

  // receiver outputs, index 0 as written and 1 mutated
  logic         src_ready [2];
  logic [11:0]  fill_row [2];
  logic         fill_ahead [2];
  logic         header_we [2];
  logic         header_layer [2];
  logic [2:0]   header_slot [2];
  logic [95:0]  header_data [2];
  logic         depth_valid [2];
  logic [7:0]   depth_addr [2];
  logic [127:0] depth_data [2];
  logic         color_valid [2];
  logic         color_parity [2];
  logic [7:0]   color_word [2];
  logic         color_row_end [2];
  logic [127:0] color_data [2];

  // Drive the receiver's inputs as the block does
  rpc_top_frame u_frame (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .disp_frame_start (disp_frame_start),
    .disp_stall       (disp_stall),
    .stall            (),
    .snap_req         (),
    .snap_ack         (snap_ack),
    .snap_height      (snap_height),
    .snap_stripes     (snap_stripes),
    .snap_threshold   (snap_threshold),
    .status_req       (),
    .status_data      (),
    .status_ack       (status_ack),
    .frame_go         (frame_go),
    .height           (height),
    .height_last      (height_last),
    .stripes_last     (stripes_last),
    .threshold        (),
    .frame_done       (frame_done)
  );

  rpc_top_band u_band (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_go        (frame_go),
    .height          (height),
    .stripes_last    (stripes_last),
    .fill_row        (fill_row[0]),
    .fill_ahead      (fill_ahead[0]),
    .row_written     (row_written),
    .depth_written   (depth_written),
    .fill_ok         (fill_ok),
    .dispatch_row    (dispatch_row),
    .dispatch_fire   (dispatch_fire),
    .dispatch_parity (dispatch_parity),
    .dispatch_ok     (),
    .stripe_advance  (stripe_advance),
    .grant_valid     (grant_valid),
    .grant_parity    (grant_parity),
    .hold_valid      (),
    .hold_slot       ()
  );

  // Run both receivers on the same inputs
  rpc_top_source u_design (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (1'b0),
    .src_valid      (src_valid),
    .src_ready      (src_ready[0]),
    .src_type       (src_type),
    .src_data       (src_data),
    .frame_go       (frame_go),
    .height_last    (height_last),
    .stripes_last   (stripes_last),
    .fill_ok        (fill_ok),
    .stripe_advance (stripe_advance),
    .fill_row       (fill_row[0]),
    .fill_ahead     (fill_ahead[0]),
    .header_we      (header_we[0]),
    .header_layer   (header_layer[0]),
    .header_slot    (header_slot[0]),
    .header_data    (header_data[0]),
    .depth_valid    (depth_valid[0]),
    .depth_addr     (depth_addr[0]),
    .depth_data     (depth_data[0]),
    .color_valid    (color_valid[0]),
    .color_parity   (color_parity[0]),
    .color_word     (color_word[0]),
    .color_row_end  (color_row_end[0]),
    .color_data     (color_data[0])
  );

  rpc_top_source_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (1'b0),
    .src_valid      (src_valid),
    .src_ready      (src_ready[1]),
    .src_type       (src_type),
    .src_data       (src_data),
    .frame_go       (frame_go),
    .height_last    (height_last),
    .stripes_last   (stripes_last),
    .fill_ok        (fill_ok),
    .stripe_advance (stripe_advance),
    .fill_row       (fill_row[1]),
    .fill_ahead     (fill_ahead[1]),
    .header_we      (header_we[1]),
    .header_layer   (header_layer[1]),
    .header_slot    (header_slot[1]),
    .header_data    (header_data[1]),
    .depth_valid    (depth_valid[1]),
    .depth_addr     (depth_addr[1]),
    .depth_data     (depth_data[1]),
    .color_valid    (color_valid[1]),
    .color_parity   (color_parity[1]),
    .color_word     (color_word[1]),
    .color_row_end  (color_row_end[1]),
    .color_data     (color_data[1])
  );

  // Count the first cycles
  logic [1:0] cycle_q = 2'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (cycle_q != 2'd3) begin
      cycle_q <= cycle_q + 2'd1;
    end
  end

  assign started = cycle_q >= 2'd2;

  // Hold the reset for two cycles, so that every register with a reset or
  // loaded in every cycle holds the same value in both receivers
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Start the output registers without reset from the same contents
  always_comb begin
    if (cycle_q == 2'd2) begin
      assume (depth_addr[0] == depth_addr[1]);
      assume (depth_data[0] == depth_data[1]);
      assume (color_parity[0] == color_parity[1]);
      assume (color_word[0] == color_word[1]);
      assume (color_row_end[0] == color_row_end[1]);
      assume (color_data[0] == color_data[1]);
    end
  end

  // Compare every output of the receiver in every cycle after that
  always_comb begin
    if (started) begin
      assert (src_ready[0] == src_ready[1]);
      assert (fill_row[0] == fill_row[1]);
      assert (fill_ahead[0] == fill_ahead[1]);
      assert (header_we[0] == header_we[1]);
      assert (header_layer[0] == header_layer[1]);
      assert (header_slot[0] == header_slot[1]);
      assert (header_data[0] == header_data[1]);
      assert (depth_valid[0] == depth_valid[1]);
      assert (depth_addr[0] == depth_addr[1]);
      assert (depth_data[0] == depth_data[1]);
      assert (color_valid[0] == color_valid[1]);
      assert (color_parity[0] == color_parity[1]);
      assert (color_word[0] == color_word[1]);
      assert (color_row_end[0] == color_row_end[1]);
      assert (color_data[0] == color_data[1]);
    end
  end

  // Invariants
  // Each is proved with the comparison and makes it inductive. The receiver's
  // states are 0 idle, 1 waiting for the frame beat and 2 running.
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT_FRAME = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  logic [1:0] design_state;
  logic [1:0] mutant_state;
  logic       frame_open;
  logic       settled;
  logic       diverged;

  assign design_state = u_design.state_q;
  assign mutant_state = u_mutant.state_q;

  // The frame sizes follow the last snapshot, except in the cycle after a capture, which is followed by frame_go
  assign frame_open = u_band.active_q || (design_state != IDLE) || (mutant_state != IDLE);
  assign settled = (height_last == u_frame.height_raw_q - 12'd1) && (stripes_last == u_frame.stripes_raw_q - 8'd1)
    && (height == {u_frame.height_raw_q == 12'd0, u_frame.height_raw_q});

  // The mutant may stay running after the design has gone idle at the end of the frame
  assign diverged = (design_state == IDLE) && (mutant_state == RUN);

  if (INVARIANTS) begin : g_invariants
    always_comb begin
      if (started) begin
        // frame sizes
        assert (!frame_open || u_frame.captured_q || settled);

        // receiver as written
        assert (design_state != 2'd3);
        assert ((design_state == RUN) || (u_design.beat_q == 7'd0));
        assert ((design_state != WAIT_FRAME) || !fill_ahead[0]);
        assert ((design_state != IDLE) || !src_ready[0]);
        assert (!fill_ahead[0] || ((u_design.beat_q == 7'd0) && !src_ready[0]));
        assert ((design_state == IDLE) || u_band.active_q);
        assert ((design_state == IDLE) || frame_go || (u_design.stripe_q <= stripes_last));

        // band against the receiver
        assert (u_band.active_q || (u_band.stripe_q == 8'd0));
        assert (!u_band.active_q || frame_go || (u_band.stripe_q <= stripes_last));
        assert ((design_state == IDLE) || frame_go
          || ({1'b0, u_band.stripe_q} + {8'd0, fill_ahead[0] && !stripe_advance} >= {1'b0, u_design.stripe_q}));

        // mutant against the design
        assert (u_mutant.stripe_q == {5'd0, u_design.stripe_q[2:0]});
        assert ((mutant_state == design_state) || diverged);
        assert (!diverged || frame_go
          || (fill_ahead[0] && u_band.active_q && !stripe_advance && (u_band.stripe_q == stripes_last)));
        assert (u_mutant.beat_q == u_design.beat_q);
        assert (u_mutant.beat_valid_q == u_design.beat_valid_q);
        assert (u_mutant.beat_index_q == u_design.beat_index_q);
        assert (u_mutant.beat_slot_q == u_design.beat_slot_q);
        assert (u_mutant.beat_data_q == u_design.beat_data_q);
      end
    end
  end

endmodule

// One frame of 9 stripes of 2 rows, with the source sending without a gap
// and the band advancing as soon as the receiver has finished a stripe.
// Every trace of this wrapper is a trace of the miter with free inputs.
module stripe_mutant_scenario (
  input  logic clk
);

  logic [7:0]  count_q = 8'd0;
  logic [12:0] dispatch_row;

  always_ff @(posedge clk) begin
    if (count_q != 8'hff) begin
      count_q <= count_q + 8'd1;
    end
  end

  assign dispatch_row = u_miter.fill_ahead[0] ? u_miter.height : 13'd0;

  stripe_mutant_miter #(
    .INVARIANTS (1'b0)
  ) u_miter (
    .clk              (clk),
    .rst_n            (count_q >= 8'd2),
    .port_rst_n       (count_q >= 8'd2),
    .src_valid        (1'b1),
    .src_type         (2'd3),
    .src_data         ('0),
    .disp_frame_start (1'b1),
    .disp_stall       (1'b0),
    .snap_ack         (count_q >= 8'd8),
    .snap_height      (12'd2),
    .snap_stripes     (8'd9),
    .snap_threshold   ('0),
    .status_ack       (1'b0),
    .frame_done       (1'b0),
    .row_written      (1'b0),
    .depth_written    (1'b0),
    .dispatch_row     (dispatch_row),
    .dispatch_fire    (1'b0),
    .dispatch_parity  (1'b0),
    .grant_valid      (2'd0),
    .grant_parity     (2'd0)
  );

endmodule
