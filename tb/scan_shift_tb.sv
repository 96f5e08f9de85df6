// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rpc_pkg::*;

  localparam realtime CLK_PERIOD_NS = 10.0;
  localparam realtime CFG_PERIOD_NS = 12.0;
  localparam int MARGIN_BITS = 64;
  localparam int PROGRESS_CYCLES = 2000;
  localparam int REPORTED_ERRORS = 3;

  // ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic src_ready;
  logic out_valid;
  logic [127:0] out_data;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  rpc_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .src_valid(1'b0),
    .src_ready(src_ready),
    .src_type(2'b00),
    .src_data(128'b0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(out_data),
    .disp_frame_start(1'b0),
    .disp_stall(1'b0),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(4'h0),
    .cfg_wdata(32'b0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run cfg_clk at a period of its own, so that a chain on the other clock falls out of step with its pattern.
  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;

  // chain table
  int length [SCAN_CHAINS];
  bit inverted [SCAN_CHAINS];
  bit on_cfg_clk [SCAN_CHAINS];
  bit listed [SCAN_CHAINS];
  int pattern_bits;
  int cycles [2];
  bit pattern [SCAN_CHAINS][];

  // results
  int checked [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];
  int unknowns [SCAN_CHAINS];
  int first_error [SCAN_CHAINS];

  // Read the traced chains
  function automatic int read_chains(string path);
    int file;
    int chain;
    int flops;
    int inversions;
    int fields;
    int errors;
    string clock;
    string rest;

    errors = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open the chain table %s", path);
      return 1;
    end
    void'($fgets(rest, file));
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %s %d %d", chain, clock, flops, inversions);
      if (fields <= 0) begin
        break;
      end
      void'($fgets(rest, file));
      if (fields != 4 || chain < 0 || chain >= SCAN_CHAINS || flops <= 0 || listed[chain]
          || (clock != "clk" && clock != "cfg_clk")) begin
        $display("FAIL: unreadable line in %s (chain %0d, clock %s, %0d flops)", path, chain, clock, flops);
        errors++;
        continue;
      end
      listed[chain] = 1'b1;
      length[chain] = flops;
      inverted[chain] = inversions[0];
      on_cfg_clk[chain] = (clock == "cfg_clk");
    end
    $fclose(file);
    return errors;
  endfunction

  // Fill each chain's pattern from its own xorshift generator
  function automatic void make_patterns();
    int longest [2];
    logic [31:0] state;

    longest = '{0, 0};
    foreach (length[chain]) begin
      if (length[chain] > longest[on_cfg_clk[chain]]) begin
        longest[on_cfg_clk[chain]] = length[chain];
      end
    end
    pattern_bits = (longest[0] > longest[1] ? longest[0] : longest[1]) + MARGIN_BITS;
    cycles[0] = longest[0] + pattern_bits;
    cycles[1] = longest[1] + pattern_bits;
    foreach (pattern[chain]) begin
      pattern[chain] = new[pattern_bits];
      state = 32'h2545_f491 ^ (32'(chain + 1) * 32'h9e37_79b9);
      for (int index = 0; index < pattern_bits; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][index] = state[0];
      end
    end
  endfunction

  // Compare one scan_out bit with the bit shifted in a chain length earlier
  function automatic void check_bit(int chain, int cycle);
    int index;
    logic expected;

    index = cycle - length[chain];
    if (index < 0 || index >= pattern_bits) begin
      return;
    end
    expected = pattern[chain][index] ^ inverted[chain];
    checked[chain]++;
    if ($isunknown(scan_out[chain])) begin
      unknowns[chain]++;
    end else if (scan_out[chain] != expected) begin
      mismatches[chain]++;
    end else begin
      return;
    end
    if (first_error[chain] < 0) begin
      first_error[chain] = index;
    end
    if (mismatches[chain] + unknowns[chain] <= REPORTED_ERRORS) begin
      $display("chain %0d: bit %0d of the pattern reads %b at scan_out, expected %b", chain, index,
               scan_out[chain], expected);
    end
  endfunction

  // Shift every chain of one clock domain
  // Each step checks scan_out after the latest rising edge and then sets the next scan_in bit.
  task automatic shift(bit configuration);
    for (int cycle = 0; cycle < cycles[configuration]; cycle++) begin
      if (cycle > 0) begin
        if (configuration) begin
          @(negedge cfg_clk);
        end else begin
          @(negedge clk);
        end
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (listed[chain] && on_cfg_clk[chain] == configuration) begin
          check_bit(chain, cycle);
          scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
        end
      end
      if (!configuration && cycle % PROGRESS_CYCLES == 0) begin
        $display("shift cycle %0d of %0d", cycle, cycles[0]);
      end
    end
  endtask

  initial begin
    string path;
    int failures;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL: no chain table given (+chains=FILE)");
    end
    foreach (first_error[chain]) begin
      first_error[chain] = -1;
    end
    failures = read_chains(path);
    make_patterns();
    $display("shifting %0d pattern bits through each chain, %0d cycles of clk and %0d of cfg_clk", pattern_bits,
             cycles[0], cycles[1]);

    fork
      shift(1'b0);
      shift(1'b1);
    join

    // Report each chain
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("FAIL chain %0d: missing from the chain table", chain);
        failures++;
      end else if (mismatches[chain] == 0 && unknowns[chain] == 0 && checked[chain] == pattern_bits) begin
        $display("PASS chain %0d: %0d flops, %s, %0d bits", chain, length[chain],
                 inverted[chain] ? "inverted" : "true", checked[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flops, %s, %0d of %0d bits wrong and %0d unknown, first at bit %0d", chain,
                 length[chain], inverted[chain] ? "inverted" : "true", mismatches[chain], checked[chain],
                 unknowns[chain], first_error[chain]);
        failures++;
      end
    end
    if (failures > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d chains failed", failures);
    end
    $display("SCAN SHIFT PASS: %0d chains", SCAN_CHAINS);
    $finish;
  end

endmodule
