// Reset synchronizer and stretcher

module rpc_top_reset #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              async_rst_n,
  output logic              port_rst_n,
  output logic [COPIES-1:0] rst_n
);

  logic       synced_rst_n;
  logic [2:0] count_q;

  // Both edges of the port pass the two stages of the synchronizer, whose first stage is the only flop that
  // samples the port.
  rpc_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (async_rst_n),
    .q   (synced_rst_n)
  );

  // The port registers take the synchronized reset itself, so that the ports are low after edge 3, counted
  // from the first edge that samples the port low, and the stretcher's output too, so that they stay low until
  // the logic behind them, which waits for the stretcher and the distribution, holds its reset values.
  assign port_rst_n = synced_rst_n && rst_n[0];

  // Hold the reset for 8 cycles after the synchronizer releases it.
  // The stretcher takes the synchronized reset at the next edge, so the logic right behind it resets at edge 4.
  // Its output register is copied, one copy for each region that it feeds.
  always_ff @(posedge clk) begin
    if (!synced_rst_n) begin
      count_q <= '0;
      rst_n <= '0;
    end else begin
      if (count_q != 3'd7) begin
        count_q <= count_q + 3'd1;
      end
      rst_n <= {COPIES{count_q == 3'd7}};
    end
  end

endmodule
