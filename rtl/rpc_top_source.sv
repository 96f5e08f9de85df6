// Source stream receiver

module rpc_top_source
  import rpc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // source stream
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [1:0]   src_type,
  input  logic [127:0] src_data,

  // frame and band
  input  logic         frame_go,
  input  logic [11:0]  height_last,
  input  logic [7:0]   stripes_last,
  input  logic         fill_ok,
  input  logic         stripe_advance,
  output logic [11:0]  fill_row,
  output logic         fill_ahead,

  // header words, written straight into the header store
  output logic         header_we,
  output logic         header_layer,
  output logic [2:0]   header_slot,
  output logic [95:0]  header_data,

  // depth fill, first stage
  output logic         depth_valid,
  output logic [7:0]   depth_addr,
  output logic [127:0] depth_data,

  // color fill, first stage
  output logic         color_valid,
  output logic         color_parity,
  output logic [7:0]   color_word,
  output logic         color_row_end,
  output logic [127:0] color_data
);

  localparam logic [6:0] BEAT_LAST = 7'(ROW_BEATS - 1);
  localparam logic [6:0] DEPTH_FIRST = 7'd2;
  localparam logic [6:0] COLOR_FIRST = 7'd34;

  typedef enum logic [1:0] {
    RECEIVE_IDLE,
    RECEIVE_WAIT_FRAME,
    RECEIVE_RUN
  } receive_state_t;

  receive_state_t state_q;
  receive_state_t state_next;
  logic [6:0]     beat_q;
  logic [6:0]     beat_next;
  logic [7:0]     stripe_q;
  logic           transfer;
  logic           take_frame;
  logic           advance;
  logic           row_end;
  logic           ready_taken;
  logic           ready_held;
  logic           beat_valid_q;
  logic [6:0]     beat_index_q;
  logic [2:0]     beat_slot_q;
  logic [127:0]   beat_data_q;
  logic           is_header;
  logic           is_depth;
  logic           is_color;
  logic [4:0]     depth_index;
  logic [5:0]     color_index;
  logic           depth_clk;
  logic           color_clk;

  // Count beats by their position in the frame
  assign transfer = src_valid && src_ready;
  assign take_frame = (state_q == RECEIVE_WAIT_FRAME) && (src_type == BEAT_FRAME);
  assign advance = transfer && ((state_q == RECEIVE_RUN) || take_frame);
  assign row_end = advance && (beat_q == BEAT_LAST);
  assign beat_next = row_end ? 7'd0 : (advance ? beat_q + 7'd1 : beat_q);

  // Decide ready from registers, with the transfer as the last select
  // Ready drops for a cycle after each color beat, so that the crossbar can grant
  // footprints between bank writes, and after each row, because the band flag
  // belongs to the row in fill_row.
  assign ready_taken = beat_q < COLOR_FIRST;
  assign ready_held = (beat_q != 7'd0) || fill_ok;

  always_comb begin
    state_next = state_q;
    if (frame_go) begin
      state_next = RECEIVE_WAIT_FRAME;
    end else if (take_frame && transfer) begin
      state_next = RECEIVE_RUN;
    end else if (row_end && fill_row == height_last && stripe_q == stripes_last) begin
      state_next = RECEIVE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= RECEIVE_IDLE;
      beat_q <= '0;
      fill_row <= '0;
      stripe_q <= '0;
      fill_ahead <= 1'b0;
      src_ready <= 1'b0;
    end else begin
      state_q <= state_next;
      if (frame_go) begin
        beat_q <= '0;
        fill_row <= '0;
        stripe_q <= '0;
        fill_ahead <= 1'b0;
      end else begin
        beat_q <= beat_next;
        if (row_end) begin
          if (fill_row == height_last) begin
            fill_row <= '0;
            stripe_q <= stripe_q + 8'd1;
            fill_ahead <= 1'b1;
          end else begin
            fill_row <= fill_row + 12'd1;
          end
        end else if (stripe_advance) begin
          fill_ahead <= 1'b0;
        end
      end

      src_ready <= port_rst_n && (frame_go || (state_q == RECEIVE_WAIT_FRAME) ||
                                  ((state_q == RECEIVE_RUN) && (transfer ? ready_taken : ready_held)));
    end
  end

  // Register the beat at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= advance;
    end
  end

  always_ff @(posedge clk) begin
    beat_index_q <= beat_q;
    beat_slot_q <= fill_row[2:0];
    beat_data_q <= src_data;
  end

  // Decode the beat by its position in the row
  assign is_header = beat_index_q < DEPTH_FIRST;
  assign is_depth = !is_header && (beat_index_q < COLOR_FIRST);
  assign is_color = !is_header && !is_depth;
  assign depth_index = 5'(beat_index_q - DEPTH_FIRST);
  assign color_index = 6'(beat_index_q - COLOR_FIRST);

  assign header_we = beat_valid_q && is_header;
  assign header_layer = beat_index_q[0];
  assign header_slot = beat_slot_q;
  assign header_data = beat_data_q[95:0];

  // Address depth word {layer, slot, column group}
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_valid <= 1'b0;
      color_valid <= 1'b0;
    end else begin
      depth_valid <= beat_valid_q && is_depth;
      color_valid <= beat_valid_q && is_color;
    end
  end

  rpc_clock_gate u_depth_gate (
    .clk     (clk),
    .en      (beat_valid_q && is_depth),
    .test_en (scan_en),
    .gclk    (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    depth_addr <= {depth_index[4], beat_slot_q, depth_index[3:0]};
    depth_data <= beat_data_q;
  end

  // Address color word {layer, slot[2:1], column[6:2]} in banks of parity slot[0]
  rpc_clock_gate u_color_gate (
    .clk     (clk),
    .en      (beat_valid_q && is_color),
    .test_en (scan_en),
    .gclk    (color_clk)
  );

  always_ff @(posedge color_clk) begin
    color_parity <= beat_slot_q[0];
    color_word <= {color_index[5], beat_slot_q[2:1], color_index[4:0]};
    color_row_end <= (beat_index_q == BEAT_LAST);
    color_data <= beat_data_q;
  end

endmodule
