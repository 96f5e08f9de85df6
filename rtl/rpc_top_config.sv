// Configuration registers

module rpc_top_config
  import rpc_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  // Bits above 15 are never stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // snapshot handshake, request from the core
  input  logic        snap_req,
  output logic        snap_ack,
  output logic [11:0] snap_height,
  output logic [7:0]  snap_stripes,
  output logic [15:0] snap_threshold,

  // status handshake, request and data from the core
  input  logic        status_req,
  input  logic [25:0] status_data,
  output logic        status_ack
);

  localparam logic [3:0] ADDR_HEIGHT = 4'h0;
  localparam logic [3:0] ADDR_STRIPES = 4'h1;
  localparam logic [3:0] ADDR_THRESHOLD = 4'h2;
  localparam logic [3:0] ADDR_STATUS = 4'h3;
  localparam logic [3:0] ADDR_INFO = 4'h4;

  logic [11:0] height_q;
  logic [7:0]  stripes_q;
  logic [15:0] threshold_q;
  logic [25:0] status_q;
  logic        take;
  logic [31:0] read_value;
  logic        snap_req_synced;
  logic        snap_copy;
  logic        snap_clk;
  logic        status_req_synced;
  logic        status_seen_low_q;

  // Serve one access per request
  assign take = cfg_req && !cfg_ack;

  always_comb begin
    read_value = '0;
    case (cfg_addr)
      ADDR_HEIGHT: read_value[11:0] = height_q;
      ADDR_STRIPES: read_value[7:0] = stripes_q;
      ADDR_THRESHOLD: read_value[15:0] = threshold_q;
      ADDR_STATUS: read_value = {status_q[25:2], 6'd0, status_q[1:0]};
      ADDR_INFO: read_value[4:0] = 5'(LANES);
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      height_q <= 12'd64;
      stripes_q <= 8'd1;
      threshold_q <= 16'h0800;
    end else begin
      cfg_ack <= take;
      cfg_rdata <= (take && !cfg_write) ? read_value : '0;
      if (take && cfg_write) begin
        case (cfg_addr)
          ADDR_HEIGHT: height_q <= cfg_wdata[11:0];
          ADDR_STRIPES: stripes_q <= cfg_wdata[7:0];
          ADDR_THRESHOLD: threshold_q <= cfg_wdata[15:0];
          default: ;
        endcase
      end
    end
  end

  // Answer the snapshot handshake
  rpc_sync #(
    .WIDTH (1)
  ) u_snap_sync (
    .clk (cfg_clk),
    .d   (snap_req),
    .q   (snap_req_synced)
  );

  assign snap_copy = snap_req_synced && !snap_ack;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else if (snap_copy) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_synced) begin
      snap_ack <= 1'b0;
    end
  end

  rpc_clock_gate u_snap_gate (
    .clk     (cfg_clk),
    .en      (snap_copy),
    .test_en (scan_en),
    .gclk    (snap_clk)
  );

  // The holding register is not reset, because the core reads it only after
  // snap_ack, which follows a copy.
  always_ff @(posedge snap_clk) begin
    snap_height <= height_q;
    snap_stripes <= stripes_q;
    snap_threshold <= threshold_q;
  end

  // Take status from the core
  rpc_sync #(
    .WIDTH (1)
  ) u_status_sync (
    .clk (cfg_clk),
    .d   (status_req),
    .q   (status_req_synced)
  );

  // A request that was already up when the reset ended may carry a word from before the reset, so it is
  // acknowledged without a load. Words are loaded once the request has been seen low after the reset.
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
      status_q <= '0;
      status_seen_low_q <= 1'b0;
    end else if (status_req_synced && !status_ack) begin
      status_ack <= 1'b1;
      if (status_seen_low_q) begin
        status_q <= status_data;
      end
    end else if (!status_req_synced) begin
      status_ack <= 1'b0;
      status_seen_low_q <= 1'b1;
    end
  end

endmodule
