// Color bank and its input registers

module rpc_xbar_bank
  import rpc_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   write,
  input  logic [7:0]             write_word,
  input  logic [31:0]            write_pixel,
  input  logic [1:0]             read_valid,
  input  logic [1:0][CREQ_W-1:0] read_addr,
  output logic [31:0]            rdata
);

  localparam logic PARITY = 1'(BANK / 4);
  localparam logic [1:0] COLUMN = 2'(BANK % 4);

  logic [1:0]       hit;
  logic [1:0][7:0]  word;
  logic             ce_d;
  logic [7:0]       addr_d;
  logic             ce_q;
  logic             we_q;
  logic [7:0]       addr_q;
  logic [31:0]      wdata_q;
  logic             wdata_clk;

  // Find the tap of each grant that falls in this bank
  for (genvar k = 0; k < 2; k++) begin : g_grant
    logic       layer;
    logic [2:0] slot_top;
    logic [2:0] slot_bottom;
    logic [6:0] column_left;
    logic [6:0] column_right;
    logic       top_here;
    logic       bottom_here;
    logic       left_here;
    logic       right_here;

    assign column_left = read_addr[k][6:0];
    assign column_right = read_addr[k][13:7];
    assign slot_top = read_addr[k][16:14];
    assign slot_bottom = read_addr[k][19:17];
    assign layer = read_addr[k][20];

    assign top_here = slot_top[0] == PARITY;
    assign bottom_here = slot_bottom[0] == PARITY;
    assign left_here = column_left[1:0] == COLUMN;
    assign right_here = column_right[1:0] == COLUMN;

    assign hit[k] = read_valid[k] & (top_here | bottom_here) & (left_here | right_here);
    assign word[k][7] = layer;
    assign word[k][6:5] = top_here ? slot_top[2:1] : slot_bottom[2:1];
    assign word[k][4:0] = left_here ? column_left[6:2] : column_right[6:2];
  end

  // Give the fill write priority
  assign ce_d = write | hit[0] | hit[1];

  always_comb begin
    if (write) begin
      addr_d = write_word;
    end else if (hit[0]) begin
      addr_d = word[0];
    end else begin
      addr_d = word[1];
    end
  end

  // Drive every macro input from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce_d;
      we_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_d) begin
      addr_q <= addr_d;
    end
  end

  rpc_clock_gate u_wdata_gate (
    .clk     (clk),
    .en      (write),
    .test_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= write_pixel;
  end

  rpc_color_ram u_ram (
    .clk     (clk),
    .test_en (scan_en),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rdata)
  );

endmodule
