// Reorder buffer and output stream

module rpc_top_rob
  import rpc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,

  // result chain, out of tile 0
  input  logic              result_valid,
  input  logic [TAG_W-1:0]  result_tag,
  input  logic [31:0]       result_pixel,
  input  logic [LANES-1:0]  result_credit,
  output logic [LANES-1:0]  credit_return,

  // output stream
  output logic              out_valid,
  input  logic              out_ready,
  output logic [127:0]      out_data,

  // frame
  input  logic              frame_go,
  input  logic [11:0]       height_last,
  input  logic [7:0]        stripes_last,
  output logic              rob_release,
  output logic              frame_done
);

  localparam logic [4:0] BEAT_LAST = 5'(STRIPE_COLS / 4 - 1);

  logic                    capture_valid_q;
  logic [TAG_W-1:0]        capture_tag_q;
  logic [31:0]             capture_pixel_q;
  logic                    capture_clk;
  logic [31:0]             pixel [ROB_ENTRIES];
  logic [ROB_ENTRIES-1:0]  valid_q;
  logic [4:0]              head_q;
  logic                    head_full;
  logic                    pop;
  logic [127:0]            head_data;
  logic                    out_free;
  logic                    out_load;
  logic                    out_clk;
  logic                    skid_valid_q;
  logic                    skid_load;
  logic [127:0]            skid_data_q;
  logic                    skid_clk;
  logic                    accept;
  logic                    running_q;
  logic [4:0]              beat_q;
  logic [11:0]             row_q;
  logic [7:0]              stripe_q;
  logic                    frame_end;

  // Capture the result chain at the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      credit_return <= '0;
    end else begin
      capture_valid_q <= result_valid;
      credit_return <= result_credit;
    end
  end

  rpc_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (result_valid),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_tag_q <= result_tag;
    capture_pixel_q <= result_pixel;
  end

  // Write each entry through its own clock gate
  for (genvar entry = 0; entry < ROB_ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] pixel_q;

    rpc_clock_gate u_gate (
      .clk     (clk),
      .en      (capture_valid_q && (capture_tag_q == TAG_W'(entry))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pixel_q <= capture_pixel_q;
    end

    assign pixel[entry] = pixel_q;
  end

  // Pack the four entries of the head row into one beat
  // A skid register beside the output register lets the head row leave on
  // registered state alone, so that out_ready steers only the output stage and
  // the beat count.
  assign head_full = &valid_q[head_q*4 +: 4];
  assign pop = head_full && !skid_valid_q;

  for (genvar column = 0; column < 4; column++) begin : g_head
    assign head_data[column*32 +: 32] = pixel[{head_q, 2'(column)}];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      head_q <= '0;
    end else begin
      for (int entry = 0; entry < ROB_ENTRIES; entry++) begin
        if (capture_valid_q && (capture_tag_q == TAG_W'(entry))) begin
          valid_q[entry] <= 1'b1;
        end else if (pop && (entry / 4 == int'(head_q))) begin
          valid_q[entry] <= 1'b0;
        end
      end
      if (pop) begin
        head_q <= head_q + 5'd1;
      end
    end
  end

  // Move a beat into the output register, from the skid register first
  assign accept = out_valid && out_ready;
  assign out_free = !out_valid || out_ready;
  assign out_load = out_free && (skid_valid_q || pop);
  assign skid_load = pop && !out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      out_valid <= port_rst_n && (!out_free || skid_valid_q || pop);
      skid_valid_q <= !out_free && (skid_valid_q || pop);
    end
  end

  rpc_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid_q ? skid_data_q : head_data;
  end

  rpc_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= head_data;
  end

  // Return entries to dispatch a cycle after their beat is accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_release <= 1'b0;
    end else begin
      rob_release <= accept;
    end
  end

  // Count accepted beats to find the end of the frame
  assign frame_end = accept && running_q && (beat_q == BEAT_LAST) && (row_q == height_last) && (stripe_q == stripes_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      beat_q <= '0;
      row_q <= '0;
      stripe_q <= '0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= frame_end;
      if (frame_go) begin
        running_q <= 1'b1;
        beat_q <= '0;
        row_q <= '0;
        stripe_q <= '0;
      end else if (accept) begin
        if (frame_end) begin
          running_q <= 1'b0;
        end
        if (beat_q != BEAT_LAST) begin
          beat_q <= beat_q + 5'd1;
        end else begin
          beat_q <= '0;
          if (row_q != height_last) begin
            row_q <= row_q + 12'd1;
          end else begin
            row_q <= '0;
            stripe_q <= stripe_q + 8'd1;
          end
        end
      end
    end
  end

endmodule
