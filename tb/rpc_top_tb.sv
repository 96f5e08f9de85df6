// Bridleway-RPC top-level testbench

module rpc_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rpc_pkg::*;

  localparam int MAX_FRAMES = 16;
  localparam int MAX_SOURCE_BEATS = 1 << 16;
  localparam int MAX_OUTPUT_BEATS = 1 << 15;
  localparam int MAX_HEIGHT = 4096;
  localparam int ROW_OUTPUT_BEATS = STRIPE_COLS / 4;
  localparam int MAX_MISMATCHES = 8;
  localparam longint RUN_CYCLE_LIMIT = 400_000;
  localparam longint IDLE_CYCLE_LIMIT = 20_000;
  localparam int CFG_ACK_LIMIT = 64;
  localparam int STATUS_POLLS = 10;
  localparam int READY_HOLD_CYCLES = 1000;
  localparam int STALL_HOLD_CYCLES = 1500;
  localparam int STALL_DRAIN_CYCLES = 500;
  localparam int IDLE_SETTLE_CYCLES = 4;
  localparam int RESET_END_EDGES = 16;
  localparam int CORE_RESET_EDGE = 6;
  localparam int CORE_START_EDGE = 13;
  localparam int CFG_RESET_EDGE = 4;
  localparam int CFG_TAKE_EDGE = 11;
  localparam int CORE_PORTS_LOW_EDGE = 4;
  localparam int CORE_LAST_RESET_EDGE = 12;
  localparam int CFG_ACK_LOW_EDGE = 5;
  localparam int CFG_LAST_RESET_EDGE = 10;
  localparam int START_PROBE_WAIT = 128;
  localparam int TRAFFIC_PERCENT = 40;
  localparam int OVERRUN_PULSES = 300;
  localparam int PAUSE_CYCLES = 300;
  localparam int HANDSHAKE_RESET_CYCLES = 15;
  localparam int HANDSHAKE_WRITE_CYCLES = 25;
  localparam int PAUSE_IN_DEPTH = 20;
  localparam int PAUSE_BEFORE_COLOR = 34;
  localparam int PAUSE_IN_COLOR = 66;
  localparam int STATUS_AGE_LIMIT = 16;
  localparam int STATUS_SLACK_EDGES = 3;
  localparam real STATUS_HISTORY_NS = 1000.0;
  localparam int STATUS_END_OFFSETS = 16;
  localparam int STATUS_CFG_PASSES = 2;
  localparam int STATUS_READ_CYCLES = 32;
  localparam int STATUS_LONG_RESETS = 3;
  localparam int STATUS_LONG_RESET_CYCLES = 120;
  localparam int STATUS_HANDSHAKE_EDGES = 40;
  localparam real CFG_PERIOD_NS = 4.0;
  localparam real THROUGHPUT_FLOOR = 0.90;

  // register map
  localparam logic [3:0] ADDR_HEIGHT = 4'h0;
  localparam logic [3:0] ADDR_STRIPES = 4'h1;
  localparam logic [3:0] ADDR_THRESHOLD = 4'h2;
  localparam logic [3:0] ADDR_STATUS = 4'h3;
  localparam logic [3:0] ADDR_INFO = 4'h4;
  localparam logic [31:0] DEFAULT_HEIGHT = 32'd64;
  localparam logic [31:0] DEFAULT_STRIPES = 32'd1;
  localparam logic [31:0] DEFAULT_THRESHOLD = 32'h0000_0800;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic src_valid = 1'b0;
  logic src_ready;
  logic [1:0] src_type = '0;
  logic [127:0] src_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [127:0] out_data;
  logic disp_frame_start;
  logic disp_stall = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The output monitor can raise a frame start together with out_ready, in the cycle of a frame's last beat
  logic start_request = 1'b0;
  logic start_with_ready = 1'b0;

  assign disp_frame_start = start_request || start_with_ready;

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
  real clk_period_ns = 0.709;
  longint cycle = 0;
  longint cfg_cycle = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ns = $rtoi(clk_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Start the configuration clock off the core clock's grid, because the two are asynchronous.
  initial begin
    #1.3;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  // run options
  string test_name = "short";
  string case_name = "basic";
  int seed = 1;

  // case data
  logic [31:0] case_config [0:5*MAX_FRAMES];
  logic [129:0] source_beats [0:MAX_SOURCE_BEATS-1];
  logic [127:0] expected_beats [0:MAX_OUTPUT_BEATS-1];
  int frame_total = 0;
  logic [31:0] frame_setting [MAX_FRAMES][3];
  int frame_height [MAX_FRAMES];
  int frame_stripes [MAX_FRAMES];
  bit frame_cut [MAX_FRAMES];
  int source_first [MAX_FRAMES];
  int source_count [MAX_FRAMES];
  int output_first [MAX_FRAMES];
  int output_count [MAX_FRAMES];

  // bench state
  bit checks_on = 1'b0;
  int mismatches = 0;
  longint beats_checked = 0;
  int frames_done = 0;
  longint last_transfer = 0;
  longint start_cycle = 0;
  longint last_beat_cycle = -1;
  longint row_end_cycle [0:MAX_HEIGHT-1];

  function automatic void fail(string message);
    $display("BENCH FAIL: %s", message);
    $display("  at %.3f ns, clk cycle %0d, test %s, case %s, %0d output beats checked",
             $realtime, cycle, test_name, case_name, beats_checked);
    $fatal(1, "stopped at the first failure");
  endfunction

  function automatic string place_of(int frame, int offset);
    int stripe_beats = frame_height[frame] * ROW_OUTPUT_BEATS;
    int stripe = offset / stripe_beats;
    int row = (offset % stripe_beats) / ROW_OUTPUT_BEATS;
    int x = (offset % ROW_OUTPUT_BEATS) * 4;
    return $sformatf("frame %0d beat %0d (stripe %0d, row %0d, x %0d..%0d)", frame, offset, stripe, row, x, x + 3);
  endfunction

  function automatic int lines_of(string path);
    int file;
    int lines = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0) return -1;
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && line.substr(0, 0) != "/" && line.substr(0, 0) != "\n") lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  // Load the case
  task automatic load_case();
    string folder = {"tests/cases/", case_name, "/"};
    int source_lines;
    int output_lines;
    int source_total = 0;
    int output_total = 0;
    int full_beats;
    int stale;

    if (lines_of({folder, "cfg.hex"}) < 6) fail({"no readable case in ", folder});
    $readmemh({folder, "cfg.hex"}, case_config);
    frame_total = case_config[0];
    if (frame_total < 1 || frame_total > MAX_FRAMES) fail($sformatf("cfg.hex gives %0d frames", frame_total));
    if (lines_of({folder, "cfg.hex"}) != 1 + 5 * frame_total) fail("cfg.hex does not hold five words a frame");

    for (int frame = 0; frame < frame_total; frame++) begin
      for (int word = 0; word < 3; word++) frame_setting[frame][word] = case_config[1 + 5 * frame + word];
      frame_height[frame] = frame_setting[frame][0][11:0] == 0 ? 4096 : int'(frame_setting[frame][0][11:0]);
      frame_stripes[frame] = frame_setting[frame][1][7:0] == 0 ? 256 : int'(frame_setting[frame][1][7:0]);
      source_first[frame] = source_total;
      source_count[frame] = case_config[4 + 5 * frame];
      output_first[frame] = output_total;
      output_count[frame] = case_config[5 + 5 * frame];
      source_total += source_count[frame];
      output_total += output_count[frame];

      // Mark frames that hold only whole rows of their first stripe
      full_beats = frame_height[frame] * frame_stripes[frame] * ROW_OUTPUT_BEATS;
      frame_cut[frame] = output_count[frame] < full_beats;
      if (frame_cut[frame] && (output_count[frame] == 0 || output_count[frame] % ROW_OUTPUT_BEATS != 0 ||
                               output_count[frame] >= frame_height[frame] * ROW_OUTPUT_BEATS))
        fail($sformatf("cfg.hex frame %0d: %0d output beats do not cut its first stripe after whole rows",
                       frame, output_count[frame]));
      if (output_count[frame] > full_beats)
        fail($sformatf("cfg.hex frame %0d: %0d output beats for H %0d and %0d stripes", frame, output_count[frame],
                       frame_height[frame], frame_stripes[frame]));
      if (!frame_cut[frame] && source_count[frame] < frame_height[frame] * frame_stripes[frame] * ROW_BEATS)
        fail($sformatf("cfg.hex frame %0d: %0d source beats for H %0d and %0d stripes", frame, source_count[frame],
                       frame_height[frame], frame_stripes[frame]));
    end
    if (source_total > MAX_SOURCE_BEATS || output_total > MAX_OUTPUT_BEATS) fail("the case is larger than the bench's memories");

    source_lines = lines_of({folder, "src.hex"});
    output_lines = lines_of({folder, "exp.hex"});
    if (source_lines != source_total) fail($sformatf("src.hex has %0d beats, cfg.hex gives %0d", source_lines, source_total));
    if (output_lines != output_total) fail($sformatf("exp.hex has %0d beats, cfg.hex gives %0d", output_lines, output_total));
    $readmemh({folder, "src.hex"}, source_beats);
    $readmemh({folder, "exp.hex"}, expected_beats);

    // Check that stale beats lead each frame and that a FRAME beat follows them
    for (int frame = 0; frame < frame_total; frame++) begin
      stale = frame_cut[frame] ? source_count[frame] % ROW_BEATS
                               : source_count[frame] - frame_height[frame] * frame_stripes[frame] * ROW_BEATS;
      for (int beat = 0; beat < stale; beat++)
        if (source_beats[source_first[frame] + beat][129:128] == BEAT_FRAME) fail($sformatf("frame %0d: a stale beat has type FRAME", frame));
      if (source_beats[source_first[frame] + stale][129:128] != BEAT_FRAME) fail($sformatf("frame %0d does not begin with a FRAME beat", frame));
    end

    $display("case %s: %0d frames, %0d source beats, %0d output beats", case_name, frame_total, source_total, output_total);
  endtask

  // Source stream
  int source_queue_first [$];
  int source_queue_count [$];
  int source_next = 0;
  int source_left = 0;
  int source_gap_percent = 0;
  int source_idle = 0;
  int pause_beats [$];
  int pause_cycles [$];
  longint source_accepted = 0;

  always @(posedge clk) begin
    bit offer;
    if (src_valid === 1'b1 && src_ready === 1'b1) begin
      source_accepted++;
      source_next++;
      source_left--;
      last_transfer = cycle;
    end
    if (src_valid !== 1'b1 || src_ready === 1'b1) begin
      if (source_left == 0 && source_queue_first.size() != 0) begin
        source_next = source_queue_first.pop_front();
        source_left = source_queue_count.pop_front();
      end

      // Pause ahead of a marked beat
      if (source_left != 0 && pause_beats.size() != 0 && source_next == pause_beats[0]) begin
        void'(pause_beats.pop_front());
        if (source_idle < pause_cycles[0]) source_idle = pause_cycles[0];
        void'(pause_cycles.pop_front());
      end
      offer = source_left != 0 && source_idle == 0 && $urandom_range(99) >= source_gap_percent;
      src_valid <= offer;
      if (offer) begin
        src_type <= source_beats[source_next][129:128];
        src_data <= source_beats[source_next][127:0];
      end else begin
        src_type <= 2'($urandom);
        src_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
    if (source_idle != 0) source_idle--;
  end

  // Output stream and its checks
  int expected_queue [$];
  int expected_frame = 0;
  int expected_next = 0;
  int expected_left = 0;
  int expected_offset = 0;
  int segments_begun = 0;
  int ready_low_percent = 0;
  int ready_points [$];
  int ready_hold_cycles = READY_HOLD_CYCLES;
  bit ready_blocked = 1'b0;
  bit ready_off = 1'b0;
  bit start_on_release = 1'b0;
  int ready_hold = 0;

  function automatic void check_beat(logic [127:0] data);
    logic [127:0] expected;
    if (expected_left == 0) fail($sformatf("output beat %h arrived with no frame due", data));
    expected = expected_beats[expected_next];
    beats_checked++;
    if (data !== expected) begin
      mismatches++;
      $display("MISMATCH %s", place_of(expected_frame, expected_offset));
      $display("  expected %h", expected);
      $display("  got      %h", data);
      for (int pixel = 0; pixel < 4; pixel++)
        if (data[32*pixel +: 32] !== expected[32*pixel +: 32])
          $display("  x %0d: expected %h, got %h", (expected_offset % ROW_OUTPUT_BEATS) * 4 + pixel,
                   expected[32*pixel +: 32], data[32*pixel +: 32]);
      if (mismatches >= MAX_MISMATCHES) fail($sformatf("%0d output beats differ from the model", mismatches));
    end
    if (segments_begun == 1 && expected_offset % ROW_OUTPUT_BEATS == ROW_OUTPUT_BEATS - 1 &&
        expected_offset / ROW_OUTPUT_BEATS < MAX_HEIGHT)
      row_end_cycle[expected_offset / ROW_OUTPUT_BEATS] = cycle;
    expected_next++;
    expected_left--;
    expected_offset++;
    if (expected_left == 0) begin
      frames_done++;
      last_beat_cycle = cycle;
      $display("frame %0d: %0d output beats checked at clk cycle %0d", expected_frame, output_count[expected_frame], cycle);
    end
  endfunction

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      if (checks_on) check_beat(out_data);
      last_transfer = cycle;
    end
    if (expected_left == 0 && expected_queue.size() != 0) begin
      expected_frame = expected_queue.pop_front();
      expected_next = output_first[expected_frame];
      expected_left = output_count[expected_frame];
      expected_offset = 0;
      segments_begun++;
    end

    // Hold out_ready low for a while once a marked beat is due
    start_with_ready <= 1'b0;
    if (!ready_blocked && ready_points.size() != 0 && expected_left != 0 && expected_next == ready_points[0]) begin
      void'(ready_points.pop_front());
      ready_blocked = 1'b1;
      ready_hold = ready_hold_cycles;
      $display("out_ready low for %0d cycles at %s", ready_hold_cycles, place_of(expected_frame, expected_offset));
    end
    if (ready_blocked && out_valid === 1'b1) begin
      if (ready_hold != 0) begin
        ready_hold--;
      end else begin
        ready_blocked = 1'b0;
        start_with_ready <= start_on_release;
        start_on_release = 1'b0;
      end
    end
    out_ready <= !ready_blocked && !ready_off && $urandom_range(99) >= ready_low_percent;
    status_model_step(last_beat_cycle == cycle);
  end

  // Display stall
  int stall_percent = 0;
  int stall_hold = 0;

  always @(posedge clk) begin
    if (stall_hold != 0) begin
      stall_hold--;
      disp_stall <= 1'b1;
    end else if (stall_percent != 0 && $urandom_range(99) < stall_percent) begin
      stall_hold = $urandom_range(3);
      disp_stall <= 1'b1;
    end else begin
      disp_stall <= 1'b0;
    end
  end

  // Idle core and held dispatch
  // Jobs dispatched before a stall finish well inside STALL_DRAIN_CYCLES, so a later beat means that dispatch went on.
  bit core_idle = 1'b0;
  int idle_age = 0;
  int stall_drained = 0;

  always @(posedge clk) begin
    if (checks_on && core_idle && idle_age > IDLE_SETTLE_CYCLES && src_ready === 1'b1)
      fail("src_ready is high while no frame is active");
    idle_age = core_idle ? idle_age + 1 : 0;

    if (checks_on && out_valid === 1'b1 && out_ready === 1'b1 && disp_stall === 1'b1 && stall_drained > STALL_DRAIN_CYCLES)
      fail($sformatf("an output beat left after disp_stall had been high for %0d cycles with out_ready high", stall_drained));
    if (disp_stall !== 1'b1) stall_drained = 0;
    else if (out_ready === 1'b1) stall_drained++;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle >= RUN_CYCLE_LIMIT) fail($sformatf("watchdog: the run reached %0d clk cycles", RUN_CYCLE_LIMIT));
    if ((expected_left != 0 || expected_queue.size() != 0) && cycle - last_transfer > IDLE_CYCLE_LIMIT)
      fail($sformatf("watchdog: no source or output transfer for %0d cycles, %0d beats of frame %0d still due, %0d source beats left",
                     IDLE_CYCLE_LIMIT, expected_left, expected_frame, source_left));
  end

  // Reset windows
  // Entry edges count from the first rising edge that samples the port low, release edges from the first that
  // samples it high. src_ready and out_valid are low as sampled from entry edge CORE_PORTS_LOW_EDGE, and cfg_ack
  // from entry edge CFG_ACK_LOW_EDGE, however few edges sampled the port low. Each stays low up to the edge after
  // the domain's last release edge in reset, whose registers were still held then.
  bit core_low = 1'b1;
  longint core_fall = 0;
  longint core_rise = -100;
  bit core_quiet = 1'b0;
  bit core_settling = 1'b1;
  bit cfg_low = 1'b1;
  longint cfg_fall = 0;
  longint cfg_rise = -100;
  realtime cfg_fall_ns = 0.0;
  realtime cfg_rise_ns = -1000.0;
  bit cfg_quiet = 1'b0;
  bit cfg_settling = 1'b1;

  function automatic bit quiet_at(longint moment, bit low, longint fall, longint rise, int first_edge, int last_edge);
    return moment >= fall + first_edge - 1 && (low || moment <= rise + last_edge);
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && !core_low) begin
      core_low = 1'b1;
      core_fall = cycle;
    end else if (rst_n === 1'b1 && core_low) begin
      core_low = 1'b0;
      core_rise = cycle;
    end
    core_quiet <= quiet_at(cycle + 1, core_low, core_fall, core_rise, CORE_PORTS_LOW_EDGE, CORE_LAST_RESET_EDGE);
    core_settling <= core_low || cycle + 1 <= core_rise + 40;
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1 && !cfg_low) begin
      cfg_low = 1'b1;
      cfg_fall = cfg_cycle;
      cfg_fall_ns = $realtime;
    end else if (cfg_rst_n === 1'b1 && cfg_low) begin
      cfg_low = 1'b0;
      cfg_rise = cfg_cycle;
      cfg_rise_ns = $realtime;
    end
    cfg_quiet <= quiet_at(cfg_cycle + 1, cfg_low, cfg_fall, cfg_rise, CFG_ACK_LOW_EDGE, CFG_LAST_RESET_EDGE);
    cfg_settling <= cfg_low || cfg_cycle + 1 <= cfg_rise + 20;
  end

  // Port protocol
  assert property (@(posedge clk) disable iff (!checks_on || core_settling || !rst_n)
                   out_valid && !out_ready |=> out_valid && $stable(out_data))
    else fail("out_valid fell or out_data changed while out_ready was low");

  assert property (@(posedge clk) core_quiet |-> !src_ready && !out_valid)
    else fail("src_ready or out_valid is high while the core is in reset");

  assert property (@(posedge clk) disable iff (!checks_on) !$isunknown({src_ready, out_valid}))
    else fail("src_ready or out_valid is unknown after reset");

  assert property (@(posedge cfg_clk) cfg_quiet |-> !cfg_ack)
    else fail("cfg_ack is high while the configuration domain is in reset");

  assert property (@(posedge cfg_clk) disable iff (!checks_on) !$isunknown(cfg_ack))
    else fail("cfg_ack is unknown after reset");

  assert property (@(posedge cfg_clk) disable iff (!checks_on) cfg_ack |=> !cfg_ack)
    else fail("cfg_ack is high for more than one cycle");

  assert property (@(posedge cfg_clk) disable iff (!checks_on || cfg_settling || !cfg_rst_n) cfg_ack |-> $past(cfg_req))
    else fail("cfg_ack came without a request");

  assert property (@(posedge cfg_clk) disable iff (!checks_on) !cfg_ack |-> cfg_rdata == '0)
    else fail("cfg_rdata is not 0 outside the acknowledge cycle");

  // Register port
  bit cfg_held = 1'b0;
  int cfg_waited = 0;
  longint cfg_ack_cycle = 0;
  realtime cfg_take_ns = 0.0;

  task automatic cfg_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit hold = 1'b0);
    int waited = 0;
    if (!cfg_held) @(negedge cfg_clk);
    cfg_held = 1'b0;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > CFG_ACK_LIMIT) fail($sformatf("no cfg_ack within %0d cycles for address %h", CFG_ACK_LIMIT, address));
    end while (cfg_ack !== 1'b1);
    cfg_waited = waited;
    cfg_ack_cycle = cfg_cycle;
    cfg_take_ns = $realtime - CFG_PERIOD_NS;
    read_data = cfg_rdata;
    if (write && read_data !== '0) fail($sformatf("cfg_rdata is %h in the ack of a write", read_data));
    @(negedge cfg_clk);
    if (hold) begin
      cfg_held = 1'b1;
    end else begin
      cfg_req = 1'b0;
      cfg_write = 1'($urandom);
      cfg_addr = 4'($urandom);
      cfg_wdata = $urandom;
    end
  endtask

  task automatic cfg_write_word(logic [3:0] address, logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_read_word(logic [3:0] address, output logic [31:0] data, input bit hold = 1'b0);
    cfg_access(1'b0, address, '0, data, hold);
  endtask

  task automatic cfg_expect(logic [3:0] address, logic [31:0] expected, string what, input bit hold = 1'b0);
    logic [31:0] value;
    cfg_read_word(address, value, hold);
    if (value !== expected) fail($sformatf("%s: address %h reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic logic [31:0] status_word(int frames, int overruns, bit pending, bit active);
    return {16'(frames), 8'(overruns), 6'b0, pending, active};
  endfunction

  // Poll STATUS, which may trail the core by 16 cfg_clk cycles
  task automatic status_wait(logic [31:0] expected, string what);
    logic [31:0] value;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      cfg_read_word(ADDR_STATUS, value);
      if (value === expected) return;
    end
    fail($sformatf("STATUS %s: reads %h, expected %h", what, value, expected));
  endtask

  // STATUS as the core holds it
  // The model changes state at the edge that samples the port event. The core sets bit 0 up to two clk cycles
  // after it samples disp_frame_start and counts FRAMES a cycle after the last beat, so a state still counts as
  // held for STATUS_SLACK_EDGES clk cycles after the model leaves it. Against 16 cfg_clk cycles that is small.
  typedef struct {
    logic [31:0] value;
    realtime start;
  } status_state_t;

  status_state_t status_history [$];
  int model_frames = 0;
  int model_overruns = 0;
  bit model_pending = 1'b0;
  bit model_active = 1'b0;
  bit model_low = 1'b1;
  longint model_fall = 0;
  longint model_rise = -100;

  function automatic void status_model_step(bit closed);
    logic [31:0] value;
    bit start = disp_frame_start === 1'b1;
    bit free;

    // Clear the state from edge 6 of a core reset to the last edge in reset
    if (rst_n !== 1'b1 && !model_low) begin
      model_low = 1'b1;
      model_fall = cycle;
    end else if (rst_n === 1'b1 && model_low) begin
      model_low = 1'b0;
      model_rise = cycle;
    end
    if (cycle >= model_fall + CORE_RESET_EDGE - 1 && (model_low || cycle < model_rise + CORE_START_EDGE - 1)) begin
      model_frames = 0;
      model_overruns = 0;
      model_pending = 1'b0;
      model_active = 1'b0;
    end else begin
      if (closed) model_frames++;
      free = !model_active || closed;
      if (free) begin
        model_active = model_pending || start;
        model_pending = model_pending && start;
      end else if (start) begin
        if (model_pending && model_overruns != 255) model_overruns++;
        model_pending = 1'b1;
      end
    end

    // Keep each state with the time it began
    value = status_word(model_frames, model_overruns, model_pending, model_active);
    if (status_history.size() == 0 || value !== status_history[$].value) status_history.push_back('{value, $realtime});
    while (status_history.size() > 1 && status_history[1].start < $realtime - STATUS_HISTORY_NS)
      void'(status_history.pop_front());
  endfunction

  function automatic logic [31:0] status_held_at(realtime moment);
    for (int i = status_history.size() - 1; i > 0; i--)
      if (status_history[i].start <= moment) return status_history[i].value;
    return status_history[0].value;
  endfunction

  // Check a STATUS read, sampled at the given time, against the model
  string status_place = "";
  int status_reads = 0;
  realtime status_update_ns = -1000.0;
  bit status_frames_rule = 1'b0;
  int status_frames_seen = 0;

  function automatic void check_status(logic [31:0] value, realtime sampled);
    realtime slack = STATUS_SLACK_EDGES * clk_period_ns;
    realtime first_take = cfg_rise_ns + (CFG_TAKE_EDGE - 1) * CFG_PERIOD_NS;
    realtime held = -1.0;
    real age;

    status_reads++;

    // Take 0 after a configuration reset until the first update, which is due 16 cycles after edge 11
    if (value !== '0 && sampled >= first_take) status_update_ns = sampled;
    if (value === '0 && sampled >= cfg_fall_ns && (cfg_low || (status_update_ns < first_take &&
                                                               sampled <= first_take + STATUS_AGE_LIMIT * CFG_PERIOD_NS + slack)))
      return;

    for (int i = status_history.size() - 1; i >= 0; i--) begin
      if (status_history[i].value === value && status_history[i].start <= sampled) begin
        held = i == status_history.size() - 1 ? sampled : status_history[i + 1].start;
        break;
      end
    end
    if (held < 0.0)
      fail($sformatf("STATUS reads %h %s, a state that the core did not hold in the %.0f ns before the read",
                     value, status_place, STATUS_HISTORY_NS));
    age = (sampled - held) / CFG_PERIOD_NS;
    if (sampled - held > STATUS_AGE_LIMIT * CFG_PERIOD_NS + slack)
      fail($sformatf("STATUS reads %h %s while the core holds %h, a state that it left %.1f cfg_clk cycles before the read was sampled",
                     value, status_place, status_held_at(sampled), age));

    if (status_frames_rule && int'(value[31:16]) < status_frames_seen)
      fail($sformatf("STATUS reads %h %s, FRAMES back from %0d to %0d", value, status_place, status_frames_seen,
                     value[31:16]));
    if (int'(value[31:16]) > status_frames_seen) status_frames_seen = value[31:16];
  endfunction

  // Read STATUS back to back, holding cfg_req, until told to stop
  bit status_reading = 1'b0;
  bit status_take_due = 1'b0;
  int status_reset_width = 0;

  task automatic read_status();
    logic [31:0] value;
    while (status_reading) begin
      cfg_read_word(ADDR_STATUS, value, 1'b1);
      check_status(value, cfg_take_ns);

      // Reads taken up to edge 3 of a configuration reset are still served, so look for the first one taken
      // after cfg_rst_n has risen
      if (status_take_due && cfg_rise > cfg_fall && cfg_ack_cycle > cfg_rise + 1) begin
        status_take_due = 1'b0;
        check_cfg_take(status_reset_width);
      end
    end
    cfg_req = 1'b0;
    cfg_held = 1'b0;
  endtask

  task automatic configure(int frame);
    cfg_write_word(ADDR_HEIGHT, frame_setting[frame][0]);
    cfg_write_word(ADDR_STRIPES, frame_setting[frame][1]);
    cfg_write_word(ADDR_THRESHOLD, frame_setting[frame][2]);
    cfg_expect(ADDR_HEIGHT, frame_setting[frame][0] & 32'h0000_0FFF, "HEIGHT read back");
    cfg_expect(ADDR_STRIPES, frame_setting[frame][1] & 32'h0000_00FF, "STRIPES read back");
    cfg_expect(ADDR_THRESHOLD, frame_setting[frame][2] & 32'h0000_FFFF, "THRESHOLD read back");
  endtask

  // Frames
  longint frame_source_mark = 0;
  longint frame_beats_mark = 0;

  task automatic frame_start();
    @(negedge clk);
    core_idle = 1'b0;
    start_request = 1'b1;
    @(negedge clk);
    start_cycle = cycle - 1;
    start_request = 1'b0;
  endtask

  task automatic queue_source(int frame);
    source_queue_first.push_back(source_first[frame]);
    source_queue_count.push_back(source_count[frame]);
  endtask

  task automatic begin_frame(int frame);
    $display("frame %0d: H %0d, %0d stripes, threshold %h, started at clk cycle %0d", frame, frame_height[frame],
             frame_stripes[frame], frame_setting[frame][2][15:0], cycle);
    frame_source_mark = source_accepted;
    frame_beats_mark = beats_checked;
    expected_queue.push_back(frame);
    queue_source(frame);
    frame_start();
  endtask

  task automatic wait_frames(int count);
    while (frames_done < count) @(posedge clk);
  endtask

  // Note that no frame is active or pending from here to the next start
  task automatic expect_idle();
    @(negedge clk);
    core_idle = 1'b1;
  endtask

  task automatic wait_active();
    while (src_ready !== 1'b1) @(posedge clk);
  endtask

  task automatic wait_traffic(int frame);
    longint mark = frame_source_mark + source_count[frame] * TRAFFIC_PERCENT / 100;
    while (source_accepted < mark || beats_checked == frame_beats_mark) @(posedge clk);
  endtask

  task automatic check_source_drained();
    if (source_left != 0 || source_queue_first.size() != 0)
      fail($sformatf("the frame ended with %0d source beats not taken", source_left));
  endtask

  task automatic run_frame(int frame);
    int count = frames_done + 1;
    if (frame_cut[frame]) fail($sformatf("frame %0d is cut and can only be ended by a core reset", frame));
    configure(frame);
    begin_frame(frame);
    wait_frames(count);
    check_source_drained();
    expect_idle();
  endtask

  function automatic int longest_frame();
    int longest = 0;
    for (int frame = 1; frame < frame_total; frame++)
      if (!frame_cut[frame] && (frame_cut[longest] || source_count[frame] > source_count[longest])) longest = frame;
    return longest;
  endfunction

  // Restart both streams on a new frame while the core is held in reset
  task automatic restart_streams(int frame, int stale);
    if (source_left > 1 + stale) source_left = 1 + stale;
    source_queue_first.delete();
    source_queue_count.delete();
    queue_source(frame);
    expected_queue.delete();
    expected_left = 0;
    expected_queue.push_back(frame);
    frame_source_mark = source_accepted;
    frame_beats_mark = beats_checked;
    ready_off = 1'b0;
  endtask

  task automatic core_reset_pulse(int width);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (width) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(int width);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (width) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // Tests

  task automatic test_frames();
    for (int frame = 0; frame < frame_total; frame++) begin
      run_frame(frame);
      status_wait(status_word(frame + 1, 0, 1'b0, 1'b0), "after the frame");
    end
  endtask

  task automatic test_workload();
    int height = frame_height[0];
    longint window;
    longint whole;
    longint pixel_layers;
    real ratio;

    if (height < 64) fail($sformatf("the workload stripe has H %0d, fewer than 64 rows", height));
    run_frame(0);
    window = row_end_cycle[height - 5] - row_end_cycle[3];
    whole = row_end_cycle[height - 1] - start_cycle;
    pixel_layers = longint'(height - 8) * STRIPE_COLS * 2;
    $display("FIGURE pixel_layers %0d", pixel_layers);
    $display("FIGURE stripe_cycles %0d", window);
    $display("FIGURE lanes %0d", LANES);
    ratio = real'(pixel_layers) * 16.0 / (real'(window) * LANES);
    $display("throughput over rows 4 to %0d: %.4f of one pixel-layer a cycle at 16 lanes", height - 5, ratio);
    if (ratio < THROUGHPUT_FLOOR)
      fail($sformatf("throughput %.4f is below the floor of %.2f: %0d pixel-layers in %0d cycles at %0d lanes",
                     ratio, THROUGHPUT_FLOOR, pixel_layers, window, LANES));
    ratio = real'(longint'(height) * STRIPE_COLS * 2) * 16.0 / (real'(whole) * LANES);
    $display("whole stripe ratio %.4f: %0d pixel-layers in %0d cycles from the frame start", ratio,
             height * STRIPE_COLS * 2, whole);

    for (int frame = 1; frame < frame_total; frame++) run_frame(frame);
    status_wait(status_word(frame_total, 0, 1'b0, 1'b0), "after the workload");
  endtask

  task automatic test_backpressure();
    int stripe_beats;
    int count;
    int replay = longest_frame();

    for (int frame = 0; frame < frame_total; frame++) begin
      stripe_beats = frame_height[frame] * ROW_OUTPUT_BEATS;
      ready_points.push_back(output_first[frame]);
      ready_points.push_back(output_first[frame] + stripe_beats / 2);
      for (int stripe = 1; stripe < frame_stripes[frame] && stripe < 4; stripe++)
        ready_points.push_back(output_first[frame] + stripe * stripe_beats);
      count = frames_done + 1;
      configure(frame);
      begin_frame(frame);

      // Hold disp_stall in the first quarter of the stripe
      while (frames_done < count && (expected_frame != frame || expected_offset < stripe_beats / 4)) @(posedge clk);
      @(negedge clk);
      stall_hold = STALL_HOLD_CYCLES;
      $display("disp_stall high for %0d cycles at %s", STALL_HOLD_CYCLES, place_of(frame, expected_offset));

      wait_frames(count);
      check_source_drained();
      expect_idle();
      if (ready_points.size() != 0) fail("a point for holding out_ready was never reached");
    end

    $display("frame %0d again with out_ready low in 30%% of cycles", replay);
    ready_low_percent = 30;
    run_frame(replay);
    ready_low_percent = 0;
    status_wait(status_word(frame_total + 1, 0, 1'b0, 1'b0), "after back-pressure");
  endtask

  // Pause the source inside rows in mid-stripe and near the stripe's end, in turn in the row's depth beats,
  // between its depth and color beats, and in the middle of its color beats. Only such pauses show the
  // footprint hold of the newest row and the depth row that dispatch waits for.
  task automatic plan_row_pauses(int frame);
    int height = frame_height[frame];
    int rows [$];
    int row_beat;
    int first = source_first[frame] + source_count[frame] - height * frame_stripes[frame] * ROW_BEATS;

    if (height < 4 || frame_cut[frame]) return;
    for (int row = height / 2; row < height; row++)
      if (row < height / 2 + 3 || row >= height - 3) rows.push_back(row);
    for (int stripe = 0; stripe < frame_stripes[frame]; stripe++) begin
      foreach (rows[i]) begin
        case ((i + stripe) % 3)
          0: row_beat = PAUSE_IN_DEPTH;
          1: row_beat = PAUSE_BEFORE_COLOR;
          default: row_beat = PAUSE_IN_COLOR;
        endcase
        pause_beats.push_back(first + (stripe * height + rows[i]) * ROW_BEATS + row_beat);
        pause_cycles.push_back(PAUSE_CYCLES + $urandom_range(PAUSE_CYCLES / 2));
        $display("frame %0d: source pauses for %0d cycles ahead of beat %0d of row %0d in stripe %0d", frame,
                 pause_cycles[$], row_beat, rows[i], stripe);
      end
    end
  endtask

  task automatic test_bursty();
    int count;
    int stripe_beats;

    source_gap_percent = 35;
    ready_low_percent = 15;
    stall_percent = 2;
    for (int frame = 0; frame < frame_total; frame++) begin
      count = frames_done + 1;
      stripe_beats = frame_height[frame] * ROW_OUTPUT_BEATS;
      configure(frame);
      plan_row_pauses(frame);
      begin_frame(frame);

      // Stall dispatch and idle the source for long stretches at the stripe start and in mid-stripe
      @(negedge clk);
      stall_hold = STALL_HOLD_CYCLES / 2 + $urandom_range(STALL_HOLD_CYCLES);
      source_idle = 400 + $urandom_range(400);
      $display("disp_stall high for %0d cycles and the source idle for %0d at the stripe start", stall_hold, source_idle);
      while (frames_done < count && (expected_frame != frame || expected_offset < stripe_beats / 2)) @(posedge clk);
      if (frames_done < count) begin
        @(negedge clk);
        stall_hold = STALL_HOLD_CYCLES / 2 + $urandom_range(STALL_HOLD_CYCLES);
        source_idle = 400 + $urandom_range(400);
        $display("disp_stall high for %0d cycles and the source idle for %0d in mid-stripe", stall_hold, source_idle);
      end

      wait_frames(count);
      check_source_drained();
      expect_idle();
      if (pause_beats.size() != 0) fail($sformatf("frame %0d ended before its source pauses", frame));
    end
    source_gap_percent = 0;
    ready_low_percent = 0;
    stall_percent = 0;
    status_wait(status_word(frame_total, 0, 1'b0, 1'b0), "after bursty traffic");
  endtask

  // Register accesses while a frame runs, ending with the next frame's settings but a wrong HEIGHT
  task automatic register_traffic(int next, int completed);
    logic [31:0] value;

    cfg_write_word(ADDR_HEIGHT, '1);
    cfg_write_word(ADDR_STRIPES, '1);
    cfg_write_word(ADDR_THRESHOLD, '1);
    cfg_expect(ADDR_HEIGHT, 32'h0000_0FFF, "HEIGHT unused bits");
    cfg_expect(ADDR_STRIPES, 32'h0000_00FF, "STRIPES unused bits");
    cfg_expect(ADDR_THRESHOLD, 32'h0000_FFFF, "THRESHOLD unused bits");

    cfg_write_word(ADDR_STATUS, '1);
    cfg_write_word(ADDR_INFO, '0);
    cfg_expect(ADDR_INFO, 32'(LANES), "INFO after a write");
    for (int address = 5; address < 16; address++) begin
      cfg_write_word(4'(address), $urandom);
      cfg_expect(4'(address), '0, "unmapped address");
    end

    // Read back to back, holding cfg_req high
    cfg_expect(ADDR_HEIGHT, 32'h0000_0FFF, "HEIGHT held request", 1'b1);
    cfg_expect(ADDR_INFO, 32'(LANES), "INFO held request", 1'b1);
    cfg_read_word(ADDR_STATUS, value, 1'b1);
    cfg_expect(ADDR_THRESHOLD, 32'h0000_FFFF, "THRESHOLD held request", 1'b1);
    cfg_expect(ADDR_STRIPES, 32'h0000_00FF, "STRIPES held request");
    if (value[7:2] !== '0 || value[15:8] !== '0) fail($sformatf("STATUS reads %h in mid-frame", value));
    if (value[31:16] != 16'(completed) && value[31:16] != 16'(completed + 1))
      fail($sformatf("STATUS FRAMES is %0d in mid-frame after %0d frames", value[31:16], completed));

    configure(next);
    cfg_write_word(ADDR_HEIGHT, frame_setting[next][0] ^ 32'h1);
  endtask

  task automatic test_registers();
    int count;

    configure(0);
    for (int pass = 0; pass <= frame_total; pass++) begin
      int frame = pass % frame_total;
      count = frames_done + 1;

      // A write just ahead of the pulse must be in the snapshot
      if (pass != 0) cfg_write_word(ADDR_HEIGHT, frame_setting[frame][0]);
      begin_frame(frame);

      // Writes once the frame has its snapshot must not reach it
      wait_active();
      if (pass < frame_total) register_traffic((pass + 1) % frame_total, pass);
      wait_frames(count);
      check_source_drained();
      expect_idle();
      status_wait(status_word(pass + 1, 0, 1'b0, 1'b0), "after a frame with register traffic");
    end
  endtask

  // Find the first edge after a core reset at which the core takes a frame start
  task automatic probe_start(int width, output int first);
    first = 0;
    @(negedge clk);
    core_idle = 1'b0;
    for (int delay = 1; delay <= RESET_END_EDGES && first == 0; delay++) begin
      core_reset_pulse(width);
      repeat (delay - 1) @(negedge clk);
      start_request = 1'b1;
      @(negedge clk);
      start_request = 1'b0;
      for (int waited = 0; waited < START_PROBE_WAIT && first == 0; waited++) begin
        @(posedge clk);
        if (src_ready === 1'b1) first = delay;
      end
    end
    if (first == 0)
      fail($sformatf("a frame start %0d cycles after a %0d-cycle core reset was not taken", RESET_END_EDGES, width));
    $display("core reset of %0d cycles: a frame start is taken from edge %0d after rst_n rises", width, first);
    if (first != CORE_START_EDGE)
      fail($sformatf("after a %0d-cycle core reset the first frame start taken is at edge %0d, not edge %0d",
                     width, first, CORE_START_EDGE));
    repeat (64) @(posedge clk);
  endtask

  task automatic test_core_reset();
    int frame = longest_frame();
    int widths [2] = '{1, 8};
    int first [2];
    int stale;

    configure(frame);
    probe_start(1, first[0]);
    probe_start(8, first[1]);
    core_reset_pulse(8);
    repeat (64) @(posedge clk);
    expect_idle();
    status_wait(status_word(0, 0, 1'b0, 1'b0), "after core resets with no traffic");

    // Reset the core while a snapshot handshake is in flight and change HEIGHT once the request has been
    // copied. The next start must wait for the old acknowledge to fall, or its snapshot takes the old HEIGHT.
    // The start follows a register write, which ends on a cfg_clk edge, so the reset always meets the
    // handshake in the same phase.
    cfg_write_word(ADDR_HEIGHT, frame_setting[frame][0] ^ 32'h1);
    frame_start();
    $display("core reset of 1 cycle at cycle %0d of a snapshot handshake", HANDSHAKE_RESET_CYCLES);
    fork
      begin
        repeat (HANDSHAKE_RESET_CYCLES - 1) @(negedge clk);
        core_reset_pulse(1);
        repeat (first[0] - 2) @(negedge clk);
        begin_frame(frame);
      end
      begin
        repeat (HANDSHAKE_WRITE_CYCLES) @(negedge clk);
        cfg_write_word(ADDR_HEIGHT, frame_setting[frame][0]);
      end
    join
    wait_frames(1);
    check_source_drained();
    expect_idle();
    status_wait(status_word(1, 0, 1'b0, 1'b0), "after the first frame");

    for (int pass = 0; pass < 2; pass++) begin
      stale = 1 + pass * 2;

      // Leave a pending start and an overrun for the reset to clear
      begin_frame(frame);
      wait_active();
      frame_start();
      status_wait(status_word(1, 0, 1'b1, 1'b1), "with a start pending");
      frame_start();
      status_wait(status_word(1, 1, 1'b1, 1'b1), "after an overrun");

      // Let an output beat wait for out_ready while the source holds its beat
      wait_traffic(frame);
      @(negedge clk);
      ready_off = 1'b1;
      while (out_valid !== 1'b1) @(posedge clk);
      repeat (16) @(posedge clk);
      $display("core reset of %0d cycles at source beat %0d and output beat %0d of frame %0d", widths[pass],
               source_accepted - frame_source_mark, expected_offset, frame);

      fork
        begin
          core_reset_pulse(widths[pass]);
          repeat (first[pass] - 1) @(negedge clk);
          start_request = 1'b1;
          @(negedge clk);
          start_request = 1'b0;
        end
        begin
          // Switch both streams to the new frame once the reset holds the ports quiet
          @(negedge clk);
          repeat (6) @(negedge clk);
          restart_streams(frame, stale);
        end
        begin
          @(negedge clk);
          repeat (widths[pass]) @(negedge clk);
          @(negedge cfg_clk);
          cfg_held = 1'b1;
          cfg_expect(ADDR_HEIGHT, frame_setting[frame][0] & 32'h0000_0FFF, "HEIGHT after a core reset");
          cfg_expect(ADDR_STRIPES, frame_setting[frame][1] & 32'h0000_00FF, "STRIPES after a core reset");
          cfg_expect(ADDR_THRESHOLD, frame_setting[frame][2] & 32'h0000_FFFF, "THRESHOLD after a core reset");
        end
      join

      while (expected_left != 0 || expected_queue.size() != 0) @(posedge clk);
      check_source_drained();
      expect_idle();
      status_wait(status_word(1, 0, 1'b0, 1'b0), "after the frame that followed a core reset");
    end

    test_short_core_resets(frame);
  endtask

  // Reset the core for one edge and for two while src_ready is high, and again while out_valid is high. The
  // reset windows' assertion holds both ports low from entry edge CORE_PORTS_LOW_EDGE to the end of the reset.
  // The receiver here waits for the FRAME beat, which the source offers from entry edge 6, the edge at which the
  // logic behind the port takes its reset values: the beat must wait for the next frame, not be taken and lost.
  task automatic test_short_core_resets(int frame);
    int count;

    for (int width = 1; width <= 2; width++) begin
      frame_start();
      wait_active();
      repeat (8) @(posedge clk);
      if (src_ready !== 1'b1) fail("src_ready fell while the receiver waited for the FRAME beat");
      $display("core reset of %0d cycles while the receiver waits for the FRAME beat of frame %0d", width, frame);
      count = frames_done + 1;
      fork
        core_reset_pulse(width);
        begin
          @(negedge clk);
          repeat (CORE_PORTS_LOW_EDGE) @(negedge clk);
          frame_source_mark = source_accepted;
          frame_beats_mark = beats_checked;
          expected_queue.push_back(frame);
          queue_source(frame);
        end
      join
      repeat (CORE_START_EDGE) @(negedge clk);
      if (source_accepted != frame_source_mark)
        fail($sformatf("%0d source beats were taken during a %0d-cycle core reset", source_accepted - frame_source_mark,
                       width));
      frame_start();
      wait_frames(count);
      check_source_drained();
      expect_idle();
      status_wait(status_word(1, 0, 1'b0, 1'b0), "after the frame that followed a short core reset");

      // Let an output beat wait for out_ready while the source holds its beat
      begin_frame(frame);
      wait_traffic(frame);
      @(negedge clk);
      ready_off = 1'b1;
      while (out_valid !== 1'b1) @(posedge clk);
      repeat (16) @(posedge clk);
      $display("core reset of %0d cycles while output beat %0d of frame %0d waits for out_ready", width,
               expected_offset, frame);
      fork
        begin
          core_reset_pulse(width);
          repeat (CORE_START_EDGE - 1) @(negedge clk);
          start_request = 1'b1;
          @(negedge clk);
          start_request = 1'b0;
        end
        begin
          @(negedge clk);
          repeat (6) @(negedge clk);
          restart_streams(frame, width);
        end
      join
      while (expected_left != 0 || expected_queue.size() != 0) @(posedge clk);
      check_source_drained();
      expect_idle();
      status_wait(status_word(1, 0, 1'b0, 1'b0), "after the frame that followed a short core reset");
    end
  endtask

  // Check that a request held across the end of a configuration reset is taken at CFG_TAKE_EDGE
  task automatic check_cfg_take(int width);
    longint taken = cfg_ack_cycle - cfg_rise;
    $display("configuration reset of %0d cycles: a held request is taken at edge %0d after cfg_rst_n rises", width, taken);
    if (taken != CFG_TAKE_EDGE)
      fail($sformatf("after a %0d-cycle configuration reset a held request is taken at edge %0d, not edge %0d",
                     width, taken, CFG_TAKE_EDGE));
  endtask

  task automatic test_cfg_reset();
    int frames [2];
    int widths [2] = '{1, 8};
    int count;

    frames[0] = longest_frame();
    frames[1] = (frames[0] + 1) % frame_total;
    for (int pass = 0; pass < 2; pass++) begin
      int frame = frames[pass];
      count = frames_done + 1;
      configure(frame);
      begin_frame(frame);
      wait_traffic(frame);
      $display("configuration reset of %0d cycles at source beat %0d and output beat %0d of frame %0d", widths[pass],
               source_accepted - frame_source_mark, expected_offset, frame);

      // Ask for a register in the first cycle after the reset, or hold the request through it
      fork
        begin
          cfg_reset_pulse(widths[pass]);
          if (pass == 0) begin
            // Raise the request once the registers are in reset, because one sampled up to edge 3 is still served
            repeat (CFG_RESET_EDGE - 1 - widths[pass]) @(negedge cfg_clk);
            cfg_held = 1'b1;
            cfg_expect(ADDR_HEIGHT, DEFAULT_HEIGHT, "HEIGHT after a configuration reset");
          end
        end
        begin
          if (pass == 1) begin
            repeat (4) @(negedge cfg_clk);
            cfg_expect(ADDR_HEIGHT, DEFAULT_HEIGHT, "HEIGHT after a configuration reset");
          end
        end
      join
      check_cfg_take(widths[pass]);
      cfg_expect(ADDR_STRIPES, DEFAULT_STRIPES, "STRIPES after a configuration reset");
      cfg_expect(ADDR_THRESHOLD, DEFAULT_THRESHOLD, "THRESHOLD after a configuration reset");
      cfg_expect(ADDR_INFO, 32'(LANES), "INFO after a configuration reset");

      wait_frames(count);
      check_source_drained();
      expect_idle();
      status_wait(status_word(pass + 1, 0, 1'b0, 1'b0), "after a configuration reset");
    end
    run_frame(frames[0]);
    status_wait(status_word(3, 0, 1'b0, 1'b0), "after the frame that followed a configuration reset");
  endtask

  task automatic test_frame_overlap();
    int first = longest_frame();
    int second = (first + 1) % frame_total;
    int third = first;

    configure(first);
    begin_frame(first);
    wait_active();

    // Hold one start pending and take the next frame's settings after it
    frame_start();
    $display("frame start in frame %0d at output beat %0d held pending", first, expected_offset);
    configure(second);
    status_wait(status_word(0, 0, 1'b1, 1'b1), "with a start pending");

    // Drop further starts until OVERRUNS saturates
    for (int pulse = 0; pulse < OVERRUN_PULSES; pulse++) frame_start();
    $display("%0d more frame starts in frame %0d up to output beat %0d", OVERRUN_PULSES, first, expected_offset);
    status_wait(status_word(0, 255, 1'b1, 1'b1), "after the overruns");
    expected_queue.push_back(second);
    expected_queue.push_back(third);

    // Raise a start in the cycle of the frame's last output beat
    @(negedge clk);
    ready_hold_cycles = 16;
    start_on_release = 1'b1;
    ready_points.push_back(output_first[first] + output_count[first] - 1);
    wait_frames(1);
    check_source_drained();
    ready_hold_cycles = READY_HOLD_CYCLES;
    if (start_on_release) fail("the last output beat of the first frame was not held");
    queue_source(second);
    $display("frame %0d: taken from the pending start at clk cycle %0d", second, cycle);

    // The start in the last beat's cycle is pending now and takes the settings written meanwhile
    wait_active();
    configure(third);
    status_wait(status_word(1, 255, 1'b1, 1'b1), "with the start of the last beat's cycle pending");
    wait_frames(2);
    check_source_drained();
    queue_source(third);
    $display("frame %0d: taken from the pending start at clk cycle %0d", third, cycle);
    wait_frames(3);
    check_source_drained();
    expect_idle();
    status_wait(status_word(3, 255, 1'b0, 1'b0), "after the pending frames");
  endtask

  task automatic test_sizes();
    int cut = -1;
    int plain = -1;
    int again = -1;
    int completed = 0;
    longint mark;

    for (int frame = 0; frame < frame_total; frame++) begin
      if (frame_cut[frame]) cut = frame;
      else if (frame_setting[frame][0] == DEFAULT_HEIGHT && frame_setting[frame][1] == DEFAULT_STRIPES &&
               frame_setting[frame][2] == DEFAULT_THRESHOLD) plain = frame;
      else again = frame;
    end
    if (cut < 0 || plain < 0 || again < 0)
      fail("the case needs a cut frame, a frame with the reset values and another whole frame");
    if (source_count[again] != frame_height[again] * frame_stripes[again] * ROW_BEATS)
      fail($sformatf("frame %0d must begin with its FRAME beat", again));

    // Run the whole frames other than the one with the reset values
    for (int frame = 0; frame < frame_total; frame++) begin
      if (frame == cut || frame == plain) continue;
      run_frame(frame);
      completed++;
      status_wait(status_word(completed, 0, 1'b0, 1'b0), "after the frame");
    end

    // Check the first rows of the cut frame, after which it waits for its next source row
    configure(cut);
    begin_frame(cut);
    wait_frames(frames_done + 1);
    check_source_drained();
    repeat (START_PROBE_WAIT) @(posedge clk);
    status_wait(status_word(completed, 0, 1'b0, 1'b1), "in the cut frame");

    // End it with a core reset, in which the source raises the next frame's FRAME beat and holds it
    $display("core reset of 8 cycles ends frame %0d after %0d output rows", cut, output_count[cut] / ROW_OUTPUT_BEATS);
    fork
      core_reset_pulse(8);
      begin
        @(negedge clk);
        repeat (6) @(negedge clk);
        queue_source(again);
      end
    join
    expect_idle();
    mark = source_accepted;
    repeat (CORE_START_EDGE + START_PROBE_WAIT) @(posedge clk);
    if (src_valid !== 1'b1 || source_accepted != mark) fail("the held FRAME beat did not wait for a frame start");
    status_wait(status_word(0, 0, 1'b0, 1'b0), "after the core reset that ended the cut frame");

    // Start the frame of the held beat
    configure(again);
    $display("frame %0d: started from the FRAME beat held across the core reset at clk cycle %0d", again, cycle);
    frame_source_mark = source_accepted;
    frame_beats_mark = beats_checked;
    expected_queue.push_back(again);
    frame_start();
    wait_frames(frames_done + 1);
    check_source_drained();
    expect_idle();
    status_wait(status_word(1, 0, 1'b0, 1'b0), "after the frame of the held beat");

    // Start a frame during a configuration reset, which must take the reset values into its snapshot
    fork
      cfg_reset_pulse(8);
      begin
        @(negedge cfg_clk);
        repeat (2) @(negedge cfg_clk);
        begin_frame(plain);
      end
    join
    cfg_held = 1'b1;
    cfg_expect(ADDR_HEIGHT, DEFAULT_HEIGHT, "HEIGHT after a configuration reset");
    check_cfg_take(8);
    wait_frames(frames_done + 1);
    check_source_drained();
    expect_idle();
    status_wait(status_word(2, 0, 1'b0, 1'b0), "after the frame started in a configuration reset");
  endtask

  // Add a frame of one row and one stripe, the first stripe of a one-row frame of the case
  function automatic int row_frame();
    int frame = -1;
    int stale;

    for (int candidate = frame_total - 1; candidate >= 0; candidate--)
      if (frame_height[candidate] == 1 && !frame_cut[candidate]) frame = candidate;
    if (frame < 0) fail("the case has no whole frame of one row");
    if (frame_total == MAX_FRAMES) fail("the case leaves no room for a frame of one row");
    stale = source_count[frame] - frame_stripes[frame] * ROW_BEATS;
    frame_setting[frame_total] = '{frame_setting[frame][0], 32'd1, frame_setting[frame][2]};
    frame_height[frame_total] = 1;
    frame_stripes[frame_total] = 1;
    frame_cut[frame_total] = 1'b0;
    source_first[frame_total] = source_first[frame] + stale;
    source_count[frame_total] = ROW_BEATS;
    output_first[frame_total] = output_first[frame];
    output_count[frame_total] = ROW_OUTPUT_BEATS;
    $display("frame %0d: the first stripe of frame %0d alone", frame_total, frame);
    return frame_total++;
  endfunction

  // Wait for the last output beat of a frame and then for a number of clk cycles, ending at a falling edge
  task automatic wait_frame_end(int count, int offset);
    do @(negedge clk); while (frames_done < count);
    while (cycle < last_beat_cycle + 1 + offset) @(negedge clk);
  endtask

  // Reset the configuration side shortly after the end of each frame, reading STATUS throughout. A read that
  // the core raised before the frame end must not be loaded after the reset.
  task automatic test_status_cfg_reset(int row);
    int count;

    status_frames_rule = 1'b1;
    for (int pass = 0; pass < STATUS_CFG_PASSES; pass++) begin
      for (int offset = 0; offset < STATUS_END_OFFSETS; offset++) begin
        status_reset_width = 2 + (offset + 3 * pass) % 8;
        count = frames_done + 1;
        configure(row);
        begin_frame(row);
        status_reading = 1'b1;
        fork
          read_status();
          begin
            wait_frame_end(count, offset);
            status_place = $sformatf("after a configuration reset of %0d cycles %0d clk cycles after a frame end",
                                     status_reset_width, offset);
            $display("configuration reset of %0d cycles %0d clk cycles after the last beat of frame %0d",
                     status_reset_width, offset, row);

            // Drive the reset off the clk grid, since the two clocks are asynchronous
            cfg_rst_n = 1'b0;
            repeat (status_reset_width) @(posedge cfg_clk);
            @(negedge cfg_clk);
            cfg_rst_n = 1'b1;
            status_take_due = 1'b1;
            repeat (STATUS_READ_CYCLES) @(posedge cfg_clk);
            status_reading = 1'b0;
          end
        join
        if (status_take_due) fail("no STATUS read was held through the configuration reset");
        check_source_drained();
        expect_idle();
      end
    end
    status_frames_rule = 1'b0;
    status_wait(status_word(frames_done, 0, 1'b0, 1'b0), "after the configuration resets");
  endtask

  // Reset the core while reading STATUS, which must show the cleared state soon after the reset takes hold
  task automatic test_status_core_reset(int row);
    int widths [2] = '{1, 8};
    int mark;

    configure(row);
    foreach (widths[i]) begin
      run_frame(row);
      status_place = $sformatf("around a core reset of %0d cycles", widths[i]);
      $display("core reset of %0d cycles with STATUS read back to back", widths[i]);
      status_reading = 1'b1;
      fork
        read_status();
        begin
          core_reset_pulse(widths[i]);
          repeat (STATUS_READ_CYCLES) @(posedge cfg_clk);
          status_reading = 1'b0;
        end
      join
    end

    // Hold the core in reset for a long time after two frames. Whether a stale word could stay through the
    // reset depends on where the reset meets the status handshake, so the reset falls at several offsets.
    for (int pass = 0; pass < STATUS_LONG_RESETS; pass++) begin
      run_frame(row);
      run_frame(row);
      status_wait(status_word(2, 0, 1'b0, 1'b0), "after two frames");
      repeat (STATUS_HANDSHAKE_EDGES * pass / STATUS_LONG_RESETS) @(negedge clk);
      status_place = $sformatf("in a core reset of %0d cfg_clk cycles", STATUS_LONG_RESET_CYCLES);
      $display("core reset of %0d cfg_clk cycles with STATUS read back to back", STATUS_LONG_RESET_CYCLES);
      status_reading = 1'b1;
      fork
        read_status();
        begin
          @(negedge clk);
          mark = status_reads;
          rst_n = 1'b0;
          repeat (STATUS_LONG_RESET_CYCLES) @(posedge cfg_clk);
          @(negedge clk);
          rst_n = 1'b1;
          if (status_reads - mark < STATUS_LONG_RESET_CYCLES / 2 - 2)
            fail($sformatf("only %0d STATUS reads in a core reset of %0d cfg_clk cycles", status_reads - mark,
                           STATUS_LONG_RESET_CYCLES));
          repeat (STATUS_READ_CYCLES) @(posedge cfg_clk);
          status_reading = 1'b0;
        end
      join
      status_wait(status_word(0, 0, 1'b0, 1'b0), "after a long core reset");
    end
  endtask

  // Reset the core at every clk cycle of one status handshake after a frame end, so that some resets take hold
  // while the request carries the word of the finished frame. A simulation cannot show a metastable or mixed
  // load of that word, so the design's own assertion that the word holds still is what fails on such a reset.
  task automatic test_status_request_reset(int row);
    int count;
    int width;

    configure(row);
    for (int offset = 0; offset < STATUS_HANDSHAKE_EDGES; offset++) begin
      width = 1 + offset % 8;
      count = frames_done + 1;
      begin_frame(row);
      status_reading = 1'b1;
      fork
        read_status();
        begin
          wait_frame_end(count, offset);
          status_place = $sformatf("around a core reset of %0d cycles %0d clk cycles after a frame end", width,
                                   offset + 1);
          $display("core reset of %0d cycles %0d clk cycles after the last beat of frame %0d", width, offset + 1, row);
          core_reset_pulse(width);
          repeat (STATUS_READ_CYCLES) @(posedge cfg_clk);
          status_reading = 1'b0;
        end
      join
      check_source_drained();
      expect_idle();
    end
    status_wait(status_word(0, 0, 1'b0, 1'b0), "after the core resets");
  endtask

  // Main sequence
  initial begin
    int row;

    void'($value$plusargs("test=%s", test_name));
    if (test_name == "workload" || test_name == "holes" || test_name == "edges" || test_name == "short" || test_name == "sizes")
      case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test %s, case %s, seed %0d, clk period %.3f ns", test_name, case_name, seed, clk_period_ns);
    load_case();

    // Hold the design's assertions off until the first reset has reached every register
    // A netlist run starts from random register values, and the reset leaves drive the tiles' rst_n high until
    // the core reset has passed the synchronizer.
    $assertoff;

    // Release both resets
    repeat (16) @(posedge clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $asserton;
    repeat (40) @(posedge clk);
    checks_on = 1'b1;
    expect_idle();

    cfg_expect(ADDR_INFO, 32'(LANES), "INFO");
    cfg_expect(ADDR_HEIGHT, DEFAULT_HEIGHT, "HEIGHT at reset");
    cfg_expect(ADDR_STRIPES, DEFAULT_STRIPES, "STRIPES at reset");
    cfg_expect(ADDR_THRESHOLD, DEFAULT_THRESHOLD, "THRESHOLD at reset");
    cfg_expect(ADDR_STATUS, '0, "STATUS at reset");

    case (test_name)
      "workload": test_workload();
      "holes", "edges", "short": test_frames();
      "backpressure": test_backpressure();
      "bursty": test_bursty();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "frame_overlap": test_frame_overlap();
      "sizes": test_sizes();
      "status_resets": begin
        row = row_frame();
        test_status_cfg_reset(row);
        test_status_core_reset(row);
        test_status_request_reset(row);
      end
      "short_core_resets": begin
        row = longest_frame();
        configure(row);
        test_short_core_resets(row);
      end
      "status_cfg_reset": test_status_cfg_reset(row_frame());
      "status_core_reset": test_status_core_reset(row_frame());
      "status_request_reset": test_status_request_reset(row_frame());
      default: fail({"unknown test ", test_name});
    endcase

    // Nothing more may leave once every frame is checked
    repeat (200) @(posedge clk);
    check_source_drained();
    if (mismatches != 0) fail($sformatf("%0d output beats differ from the model", mismatches));
    if (out_valid === 1'b1) fail("out_valid is high after the last expected beat");
    $display("%0d output beats checked, %0d source beats taken, %0d clk cycles", beats_checked, source_accepted, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
