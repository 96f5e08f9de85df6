// Four-state reset testbench

module rpc_top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rpc_pkg::*;

  localparam real CLK_PERIOD_NS = 0.709;
  localparam real CLK_HIGH_NS = 0.355;
  localparam real CFG_PERIOD_NS = 4.0;
  localparam real TIME_LIMIT_NS = 2000.0;

  // reset timing, in edges of each domain's own clock
  localparam int CORE_LOW_CYCLES = 6;
  localparam int CFG_LOW_CYCLES = 3;
  localparam int CORE_IN_RESET_EDGE = 3;
  localparam int CFG_IN_RESET_EDGE = 1;
  localparam int CORE_LAST_RESET_EDGE = 12;
  localparam int CFG_LAST_RESET_EDGE = 10;
  localparam int WATCH_EDGES = 50;

  // Ports idle. out_ready stays low, so that nothing drains the output stage and an unknown
  // out_valid cannot clear itself.
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic src_valid = 1'b0;
  logic src_ready;
  logic [1:0] src_type = '0;
  logic [127:0] src_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [127:0] out_data;
  logic disp_frame_start = 1'b0;
  logic disp_stall = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rpc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_type(src_type),
    .src_data(src_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .disp_frame_start(disp_frame_start),
    .disp_stall(disp_stall),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    forever begin
      #(CLK_PERIOD_NS - CLK_HIGH_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  // Start the configuration clock off the core clock's grid, because the two are asynchronous.
  initial begin
    #1.3;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // checks
  int core_misses = 0;
  int config_misses = 0;
  bit reported [string];
  bit core_done = 1'b0;
  bit cfg_done = 1'b0;

  // Report the first miss of each output
  function automatic int missed(string name, logic [31:0] value, string at);
    if (value === '0) return 0;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $error("FAIL %s is %s %s", name, $isunknown(value) ? "unknown" : "not 0", at);
    end
    return 1;
  endfunction

  // out_data is defined only while out_valid is high, and scan_out carries no data in func, so
  // neither is checked. cfg_rdata is, because the register port reads 0 outside an acknowledge.
  function automatic void check_core(string at);
    core_misses += missed("src_ready", 32'(src_ready), at);
    core_misses += missed("out_valid", 32'(out_valid), at);
  endfunction

  function automatic void check_config(string at);
    config_misses += missed("cfg_ack", 32'(cfg_ack), at);
    config_misses += missed("cfg_rdata", cfg_rdata, at);
  endfunction

  function automatic void report_phase(int misses, string what);
    if (misses == 0) $display("PASS %s", what);
    else $display("FAIL %s: %0d misses", what, misses);
  endfunction

  // Reset the core and watch its outputs
  initial begin : core_side
    int misses_before;
    int edges;

    repeat (2) @(negedge clk);
    $display("before reset: src_ready %b, out_valid %b", src_ready, out_valid);
    if (!$isunknown({src_ready, out_valid})) begin
      core_misses++;
      $error("FAIL src_ready and out_valid are known before any reset, so the run did not start unknown");
    end

    // Assert rst_n between clock edges
    rst_n = 1'b0;
    $display("rst_n low at %.3f ns for %0d clk cycles", $realtime, CORE_LOW_CYCLES);
    misses_before = core_misses;
    for (edges = 1; edges <= CORE_LOW_CYCLES; edges++) begin
      @(negedge clk);
      if (edges >= CORE_IN_RESET_EDGE) check_core($sformatf("after clk edge %0d of the reset", edges));
    end
    report_phase(core_misses - misses_before,
                 $sformatf("src_ready and out_valid low from clk edge %0d of the reset", CORE_IN_RESET_EDGE));

    // Release rst_n half a cycle ahead of edge 1
    rst_n = 1'b1;
    $display("rst_n high at %.3f ns", $realtime);
    misses_before = core_misses;
    for (edges = 1; edges <= CORE_LAST_RESET_EDGE; edges++) begin
      @(negedge clk);
      check_core($sformatf("after clk edge %0d of the release", edges));
    end
    report_phase(core_misses - misses_before,
                 $sformatf("src_ready and out_valid low through clk edge %0d, the last in reset", CORE_LAST_RESET_EDGE));

    // Keep watching until the configuration side is done as well
    misses_before = core_misses;
    while (edges <= CORE_LAST_RESET_EDGE + WATCH_EDGES || !cfg_done) begin
      @(negedge clk);
      check_core($sformatf("after clk edge %0d of the release", edges));
      edges++;
    end
    report_phase(core_misses - misses_before,
                 $sformatf("src_ready and out_valid known and low through clk edge %0d", edges - 1));
    core_done = 1'b1;
  end

  // Reset the configuration side and watch its outputs
  initial begin : config_side
    int misses_before;
    int edges;

    @(negedge cfg_clk);
    $display("before reset: cfg_ack %b, cfg_rdata %h", cfg_ack, cfg_rdata);

    // Assert cfg_rst_n between clock edges
    cfg_rst_n = 1'b0;
    $display("cfg_rst_n low at %.3f ns for %0d cfg_clk cycles", $realtime, CFG_LOW_CYCLES);
    misses_before = config_misses;
    for (edges = 1; edges <= CFG_LOW_CYCLES; edges++) begin
      @(negedge cfg_clk);
      if (edges >= CFG_IN_RESET_EDGE) check_config($sformatf("after cfg_clk edge %0d of the reset", edges));
    end
    report_phase(config_misses - misses_before,
                 $sformatf("cfg_ack low and cfg_rdata 0 from cfg_clk edge %0d of the reset", CFG_IN_RESET_EDGE));

    // Release cfg_rst_n half a cycle ahead of edge 1
    cfg_rst_n = 1'b1;
    $display("cfg_rst_n high at %.3f ns", $realtime);
    misses_before = config_misses;
    for (edges = 1; edges <= CFG_LAST_RESET_EDGE; edges++) begin
      @(negedge cfg_clk);
      check_config($sformatf("after cfg_clk edge %0d of the release", edges));
    end
    report_phase(config_misses - misses_before,
                 $sformatf("cfg_ack low and cfg_rdata 0 through cfg_clk edge %0d, the last in reset", CFG_LAST_RESET_EDGE));

    // Keep watching after the reset
    misses_before = config_misses;
    for (; edges <= CFG_LAST_RESET_EDGE + WATCH_EDGES; edges++) begin
      @(negedge cfg_clk);
      check_config($sformatf("after cfg_clk edge %0d of the release", edges));
    end
    report_phase(config_misses - misses_before,
                 $sformatf("cfg_ack and cfg_rdata known and 0 through cfg_clk edge %0d", edges - 1));
    cfg_done = 1'b1;
  end

  // End the run
  initial begin
    wait (core_done && cfg_done);
    if (core_misses + config_misses != 0) $fatal(1, "RESET FAIL: %0d misses", core_misses + config_misses);
    $display("RESET PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT_NS);
    $fatal(1, "RESET FAIL: no end after %.0f ns", TIME_LIMIT_NS);
  end

endmodule
