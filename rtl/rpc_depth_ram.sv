// Depth copy SRAM

module rpc_depth_ram (
  input  logic         clk,
  input  logic         test_en,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic ram_clk;

  // Gate the macro clock
  // The macro's timing view charges its clock pin on every edge, with ce_in high or low, so the clock runs
  // only in cycles with an access.
  rpc_clock_gate u_gate (
    .clk     (clk),
    .en      (ce_in),
    .test_en (test_en),
    .gclk    (ram_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (ram_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
