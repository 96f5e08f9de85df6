// Depth copy and its port

module rpc_top_depth_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fill branch
  input  logic         fill_valid,
  input  logic [7:0]   fill_addr,
  input  logic [127:0] fill_data,

  // lane read port
  input  logic         depth_rd,
  input  logic [7:0]   depth_addr,
  output logic         depth_rvalid,
  output logic [127:0] depth_rdata
);

  logic         write_q;
  logic [7:0]   write_addr_q;
  logic [127:0] write_data_q;
  logic         write_clk;

  // Register the fill write beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      depth_rvalid <= 1'b0;
    end else begin
      write_q <= fill_valid;
      depth_rvalid <= depth_rd && !write_q;
    end
  end

  rpc_clock_gate u_write_gate (
    .clk     (clk),
    .en      (fill_valid),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr_q <= fill_addr;
    write_data_q <= fill_data;
  end

  // Give the macro to a fill write and drop the lane read of that cycle
  rpc_depth_ram u_ram (
    .clk     (clk),
    .test_en (scan_en),
    .ce_in   (write_q || depth_rd),
    .we_in   (write_q),
    .addr_in (write_q ? write_addr_q : depth_addr),
    .wd_in   (write_data_q),
    .rd_out  (depth_rdata)
  );

endmodule
