// Frame control, snapshot and status

module rpc_top_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // display timing
  input  logic        disp_frame_start,
  input  logic        disp_stall,
  output logic        stall,

  // snapshot handshake with the configuration side
  output logic        snap_req,
  input  logic        snap_ack,
  input  logic [11:0] snap_height,
  input  logic [7:0]  snap_stripes,
  input  logic [15:0] snap_threshold,

  // status handshake with the configuration side
  output logic        status_req,
  output logic [25:0] status_data,
  input  logic        status_ack,

  // frame parameters from the snapshot
  output logic        frame_go,
  output logic [12:0] height,
  output logic [11:0] height_last,
  output logic [7:0]  stripes_last,
  output logic [15:0] threshold,

  // last output beat of the frame accepted
  input  logic        frame_done
);

  typedef enum logic [1:0] {
    SNAP_IDLE,
    SNAP_WAIT,
    SNAP_REQUEST
  } snap_state_t;

  logic          start_q;
  logic          busy_q;
  logic          pending_q;
  logic [7:0]    overruns_q;
  logic [15:0]   frames_q;
  logic          free;
  logic          launch;
  snap_state_t   snap_state_q;
  logic          snap_ack_synced;
  logic          capture;
  logic          capture_clk;
  logic [11:0]   height_raw_q;
  logic [7:0]    stripes_raw_q;
  logic          captured_q;
  logic          status_ack_synced;

  // Register the display inputs at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      stall <= 1'b0;
    end else begin
      start_q <= disp_frame_start;
      stall <= disp_stall;
    end
  end

  // Track starts, pending starts and overruns
  assign free = !busy_q || frame_done;
  assign launch = free && (pending_q || start_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      pending_q <= 1'b0;
      overruns_q <= '0;
      frames_q <= '0;
    end else begin
      if (frame_done) begin
        frames_q <= frames_q + 16'd1;
      end
      if (free) begin
        busy_q <= pending_q || start_q;
        pending_q <= pending_q && start_q;
      end else if (start_q) begin
        pending_q <= 1'b1;
        if (pending_q && overruns_q != 8'hff) begin
          overruns_q <= overruns_q + 8'd1;
        end
      end
    end
  end

  // Request a snapshot
  rpc_sync #(
    .WIDTH (1)
  ) u_snap_sync (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_synced)
  );

  // A new request waits for the acknowledge of the last one to fall, which
  // matters after a core reset in the middle of a handshake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_state_q <= SNAP_IDLE;
      snap_req <= 1'b0;
    end else begin
      case (snap_state_q)
        SNAP_IDLE: begin
          if (launch) begin
            snap_state_q <= SNAP_WAIT;
          end
        end
        SNAP_WAIT: begin
          if (!snap_ack_synced) begin
            snap_state_q <= SNAP_REQUEST;
            snap_req <= 1'b1;
          end
        end
        default: begin
          if (snap_ack_synced) begin
            snap_state_q <= SNAP_IDLE;
            snap_req <= 1'b0;
          end
        end
      endcase
    end
  end

  assign capture = (snap_state_q == SNAP_REQUEST) && snap_ack_synced;

  rpc_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    height_raw_q <= snap_height;
    stripes_raw_q <= snap_stripes;
    threshold <= snap_threshold;
  end

  // Derive the frame sizes, then start the frame
  always_ff @(posedge clk) begin
    height_last <= height_raw_q - 12'd1;
    height <= {height_raw_q == 12'd0, height_raw_q};
    stripes_last <= stripes_raw_q - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_q <= 1'b0;
      frame_go <= 1'b0;
    end else begin
      captured_q <= capture;
      frame_go <= captured_q;
    end
  end

  // Send status continuously
  rpc_sync #(
    .WIDTH (1)
  ) u_status_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_synced)
  );

  // Raise the request with a new word when the acknowledge is seen low, and drop it when the acknowledge is
  // seen high. A core reset does not break into the handshake, so the word holds while the configuration side
  // may load it, and a word raised in reset carries the cleared state.
  always_ff @(posedge clk) begin
    if (status_req) begin
      if (status_ack_synced) begin
        status_req <= 1'b0;
      end
    end else if (!status_ack_synced) begin
      status_req <= 1'b1;
      status_data <= rst_n ? {frames_q, overruns_q, pending_q, busy_q} : '0;
    end
  end

  // The crossing's constraints take the word as held while the configuration side may load it.
  assert property (@(posedge clk) disable iff (^{status_req, status_data} === 1'bx)
                   $rose(status_req) || $stable(status_data))
    else $error("status word changed without a new request");

endmodule
