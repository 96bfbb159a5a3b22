// ----------------------------------------------------------------------
// ffe_array_tb.sv: self-checking testbench of the equalizer array
// ----------------------------------------------------------------------

module ffe_array_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ffe_pkg::TAPS;
  import ffe_pkg::CURSOR;
  import ffe_lane_model_pkg::*;
  import ffe_top_model_pkg::*;

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic [23:0] adc_data [8];
  logic [7:0]  adc_valid;
  logic [31:0] pcs_data;
  logic [7:0]  pcs_valid;
  logic [15:0] cfg_rx_data;
  logic        cfg_rx_first;
  logic        cfg_rx_last;
  logic        cfg_rx_valid;
  logic        cfg_rx_ready;
  logic [15:0] cfg_tx_data;
  logic        cfg_tx_first;
  logic        cfg_tx_last;
  logic        cfg_tx_valid;
  logic        cfg_tx_ready;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  ffe_array dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_data_0   (adc_data[0]),
    .adc_valid_0  (adc_valid[0]),
    .adc_data_1   (adc_data[1]),
    .adc_valid_1  (adc_valid[1]),
    .adc_data_2   (adc_data[2]),
    .adc_valid_2  (adc_valid[2]),
    .adc_data_3   (adc_data[3]),
    .adc_valid_3  (adc_valid[3]),
    .adc_data_4   (adc_data[4]),
    .adc_valid_4  (adc_valid[4]),
    .adc_data_5   (adc_data[5]),
    .adc_valid_5  (adc_valid[5]),
    .adc_data_6   (adc_data[6]),
    .adc_valid_6  (adc_valid[6]),
    .adc_data_7   (adc_data[7]),
    .adc_valid_7  (adc_valid[7]),
    .pcs_data     (pcs_data),
    .pcs_valid    (pcs_valid),
    .cfg_rx_data  (cfg_rx_data),
    .cfg_rx_first (cfg_rx_first),
    .cfg_rx_last  (cfg_rx_last),
    .cfg_rx_valid (cfg_rx_valid),
    .cfg_rx_ready (cfg_rx_ready),
    .cfg_tx_data  (cfg_tx_data),
    .cfg_tx_first (cfg_tx_first),
    .cfg_tx_last  (cfg_tx_last),
    .cfg_tx_valid (cfg_tx_valid),
    .cfg_tx_ready (cfg_tx_ready),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ----------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------

  typedef struct packed {
    bit        first;
    bit        last;
    bit [15:0] data;
  } cfg_word_t;

  localparam int SAMPLES_OFF      = 0;
  localparam int SAMPLES_CHANNEL  = 1;
  localparam int SAMPLES_CONSTANT = 2;
  localparam int SAMPLES_UNIFORM  = 3;

  ffe_top_model model;
  string        test_name;
  real          period_ns;
  int           seed;
  longint       cycle;
  longint       cycle_limit;
  int           errors;
  bit           verbose;

  // reset
  bit           rst_drive;
  bit [7:0]     rst_history;
  bit           top_reset;
  bit           tile_reset;
  longint       release_edge;
  longint       judge_edge;
  bit           judging;

  // samples
  int           sample_mode   [8];
  int           valid_percent [8];
  int           burst_length  [8];
  int           burst_left    [8];
  bit           burst_on      [8];
  int           constant      [8];
  int           channel       [8][4];
  int           noise         [8];
  int           symbols       [8][4];

  // request driver
  cfg_word_t    rx_queue [$];
  bit           rx_pause;
  int           rx_gap_percent;
  bit           rx_pending;
  cfg_word_t    rx_word;
  longint       rx_first_edge;
  longint       rx_taken;
  longint       last_transfer_edge;

  // response monitor
  int           tx_ready_percent;
  bit           tx_pending;
  bit           tx_hold;
  cfg_word_t    tx_word;

  // throughput
  bit           count_decisions;
  longint       decisions;
  longint       first_decision_edge;
  longint       last_decision_edge;
  int           max_hypotheses;

  // ----------------------------------------------------------------------
  // Clock and watchdog
  // ----------------------------------------------------------------------

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    automatic real limit_ns = 0.941;
    void'($value$plusargs("period_ns=%f", limit_ns));
    #(limit_ns * 30000.0);
    $display("BENCH FAIL watchdog: simulation time ran out at cycle %0d", cycle);
    $finish;
  end

  // ----------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------

  function automatic void fail(string reason);
    errors++;
    if (errors > 10)
      return;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, reason);
    if (errors == 10) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void expect_word(string what, bit [15:0] seen, bit [15:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s is %04h, expected %04h", what, seen, wanted));
  endfunction

  // ----------------------------------------------------------------------
  // Sample generator
  // ----------------------------------------------------------------------

  function automatic int clip6(int value);
    if (value > 31)
      return 31;
    if (value < -32)
      return -32;
    return value;
  endfunction

  function automatic bit [23:0] next_samples(int l);
    bit [23:0] word;
    int        value;
    for (int p = 0; p < 4; p++) begin
      case (sample_mode[l])
        SAMPLES_CHANNEL: begin
          for (int i = 3; i > 0; i--)
            symbols[l][i] = symbols[l][i - 1];
          symbols[l][0] = $urandom_range(1) ? 1 : -1;
          value = 0;
          for (int i = 0; i < 4; i++)
            value += channel[l][i] * symbols[l][i];
          if (noise[l] > 0)
            value += $urandom_range(2 * noise[l]) - noise[l];
          value = clip6(value);
        end
        SAMPLES_CONSTANT: value = constant[l];
        default:          value = int'($urandom_range(63)) - 32;
      endcase
      word[6*p +: 6] = 6'(value);
    end
    return word;
  endfunction

  function automatic bit next_valid(int l);
    if (sample_mode[l] == SAMPLES_OFF)
      return 0;
    if (burst_length[l] > 0) begin
      if (burst_left[l] == 0) begin
        burst_on[l]   = ($urandom_range(99) < valid_percent[l]);
        burst_left[l] = $urandom_range(burst_length[l], 1);
      end
      burst_left[l]--;
      return burst_on[l];
    end
    return ($urandom_range(99) < valid_percent[l]);
  endfunction

  // ----------------------------------------------------------------------
  // One cycle, run at the falling edge
  // ----------------------------------------------------------------------

  function automatic void cycle_work();
    bit [23:0] applied_data [8];
    bit [7:0]  applied_valid;
    int        count;

    cycle++;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL %s watchdog: cycle limit %0d reached", test_name, cycle_limit);
      $finish;
    end

    // reset seen at this rising edge
    rst_history = {rst_history[6:0], rst_n};
    top_reset   = !(rst_history[1] && rst_history[2] && rst_history[3]);
    tile_reset  = !(rst_history[2] && rst_history[3] && rst_history[4]);

    // Outputs are judged from the edge at which the top logic first takes
    // reset. Until then a netlist started in a random state drives its own
    // values, and a transfer seen then is no transfer of the design.
    if (judge_edge < 0 && !rst_history[0])
      judge_edge = cycle + 1;
    judging = judge_edge >= 0 && cycle >= judge_edge;

    // response word taken at this edge
    if (tx_pending || rx_pending)
      last_transfer_edge = cycle;
    if (tx_pending) begin
      if (verbose)
        $display("%0d tx %b%b %04h", cycle, tx_word.first, tx_word.last, tx_word.data);
      if (!model.response_word(tx_word.data, tx_word.first, tx_word.last))
        fail(model.message);
    end

    // model of this edge
    for (int l = 0; l < 8; l++) begin
      applied_data[l]  = adc_data[l];
      applied_valid[l] = adc_valid[l];
    end
    model.step(applied_valid, applied_data, tile_reset, top_reset);

    // request word taken at this edge
    if (rx_pending) begin
      rx_taken++;
      void'(rx_queue.pop_front());
      if (verbose)
        $display("%0d rx %b%b %04h%s", cycle, rx_word.first, rx_word.last, rx_word.data, top_reset ? " in reset" : "");
      if (top_reset)
        fail("request word taken at an edge at which the top logic is in reset");
      if (!top_reset) begin
        model.request_word(rx_word.data, rx_word.first, rx_word.last);
        if (rx_first_edge < 0)
          rx_first_edge = cycle;
      end
    end

    if (judging) begin
      // decisions
      for (int l = 0; l < 8; l++) begin
        if (!model.check_pcs(l, pcs_valid[l], pcs_data[4*l +: 4]))
          fail($sformatf("lane %0d pcs valid %b data %b, model valid %b data %b (%0d hypotheses)",
                         l, pcs_valid[l], pcs_data[4*l +: 4], model.lane(l).pcs_valid,
                         model.lane(l).pcs_bits, model.hypo[l].size()));
      end
      if (count_decisions && pcs_valid !== 8'h0) begin
        if (first_decision_edge < 0)
          first_decision_edge = cycle;
        last_decision_edge = cycle;
        decisions += 4 * $countones(pcs_valid);
      end

      // response outputs
      if (cfg_tx_valid !== 1'b1 && (cfg_tx_valid !== 1'b0 || cfg_tx_data !== 16'h0
                                    || cfg_tx_first !== 1'b0 || cfg_tx_last !== 1'b0))
        fail($sformatf("cfg_tx idle with valid %b data %h first %b last %b",
                       cfg_tx_valid, cfg_tx_data, cfg_tx_first, cfg_tx_last));
      if (tx_hold && !top_reset && (cfg_tx_valid !== 1'b1 || {cfg_tx_first, cfg_tx_last, cfg_tx_data} !== tx_word))
        fail("cfg_tx word changed while cfg_tx_ready was 0");
      if (cfg_rx_ready !== 1'b0 && cfg_rx_ready !== 1'b1)
        fail("cfg_rx_ready unknown");

      // reset
      if (top_reset && (cfg_rx_ready !== 1'b0 || cfg_tx_valid !== 1'b0 || pcs_valid !== 8'h0))
        fail($sformatf("in reset: cfg_rx_ready %b cfg_tx_valid %b pcs_valid %b",
                       cfg_rx_ready, cfg_tx_valid, pcs_valid));
    end

    // hypotheses
    count = model.hypotheses();
    if (count > max_hypotheses)
      max_hypotheses = count;
    if (count > 8 && cycle % 8 == 0)
      model.merge_equal();
    if (model.hypotheses() > MAX_HYPOTHESES) begin
      $display("BENCH FAIL %s: %0d model hypotheses, the bench cannot follow", test_name, model.hypotheses());
      $finish;
    end

    // next inputs
    rst_n = rst_drive;
    for (int l = 0; l < 8; l++) begin
      adc_valid[l] = next_valid(l);
      adc_data[l]  = next_samples(l);
    end

    if (!cfg_rx_valid || rx_pending) begin
      if (!rx_pause && rx_queue.size() > 0 && $urandom_range(99) >= rx_gap_percent) begin
        cfg_rx_valid = 1'b1;
        {cfg_rx_first, cfg_rx_last, cfg_rx_data} = rx_queue[0];
      end else begin
        cfg_rx_valid = 1'b0;
        {cfg_rx_first, cfg_rx_last, cfg_rx_data} = '0;
      end
    end
    rx_pending = judging && cfg_rx_valid && cfg_rx_ready === 1'b1;
    rx_word    = {cfg_rx_first, cfg_rx_last, cfg_rx_data};

    cfg_tx_ready = ($urandom_range(99) < tx_ready_percent);
    tx_pending   = judging && cfg_tx_valid === 1'b1 && cfg_tx_ready;
    tx_hold      = judging && cfg_tx_valid === 1'b1 && !cfg_tx_ready;
    tx_word      = {cfg_tx_first, cfg_tx_last, cfg_tx_data};
  endfunction

  // Every check runs here, once, so that the test tasks only wait on it.
  event cycle_done;

  always @(negedge clk) begin
    cycle_work();
    -> cycle_done;
  end

  task automatic tick(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  // ----------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------

  task automatic assert_reset();
    rst_drive = 1'b0;
    tick(1);
  endtask

  // Releases at the next falling edge and returns after E4.
  task automatic release_reset();
    rst_drive = 1'b1;
    tick(1);
    release_edge  = cycle + 1;
    rx_first_edge = -1;
    while (cycle < release_edge + 3)
      tick(1);
    if (cfg_rx_ready !== 1'b1)
      fail($sformatf("cfg_rx_ready is %b after E4", cfg_rx_ready));
  endtask

  task automatic reset_dut(int hold = 6);
    assert_reset();
    tick(hold);
    release_reset();
  endtask

  // ----------------------------------------------------------------------
  // Configuration packets
  // ----------------------------------------------------------------------

  function automatic bit [15:0] header(bit write, int target, int addr, int count);
    return {write, 4'(target), 6'(addr), 2'b00, 3'(count - 1)};
  endfunction

  function automatic void send(bit [15:0] data, bit first, bit last);
    rx_queue.push_back({first, last, data});
  endfunction

  // Packets carry at most eight registers.
  function automatic void write_regs(int target, int addr, bit [15:0] data [$]);
    for (int first = 0; first < data.size(); first += 8) begin
      int count = (data.size() - first > 8) ? 8 : data.size() - first;
      send(header(1, target, (addr + first) % 64, count), 1, 0);
      for (int i = 0; i < count; i++)
        send(data[first + i], 0, i == count - 1);
    end
  endfunction

  function automatic void write_reg(int target, int addr, bit [15:0] data);
    write_regs(target, addr, '{data});
  endfunction

  function automatic void read_regs(int target, int addr, int count);
    for (int first = 0; first < count; first += 8)
      send(header(0, target, (addr + first) % 64, (count - first > 8) ? 8 : count - first), 1, 1);
  endfunction

  // Times out when no request or response word has moved for a while.
  task automatic wait_idle(int limit = 400);
    longint start = cycle;
    while (rx_queue.size() > 0 || cfg_rx_valid || !model.idle()) begin
      tick(1);
      if (cycle - ((last_transfer_edge > start) ? last_transfer_edge : start) > limit) begin
        fail($sformatf("no configuration word moved for %0d cycles (%0d responses expected)",
                       limit, model.expect_queue.size()));
        return;
      end
    end
  endtask

  // Waits for every response and then for the pipelines to drain.
  task automatic settle(int extra = 16);
    wait_idle();
    tick(extra);
  endtask

  function automatic void command_lanes(bit [7:0] lanes, int code);
    bit [15:0] data [$];
    for (int l = 0; l < 8; l++)
      data.push_back(lanes[l] ? 16'(code) : 16'h0);
    write_regs(8, 8, data);
  endfunction

  function automatic void set_presets(int l, int values [$]);
    bit [15:0] data [$];
    foreach (values[k])
      if (k < TAPS)
        data.push_back(16'(values[k] & 8'hff));
    write_regs(l, 0, data);
  endfunction

  function automatic void read_lane_state(int l);
    read_regs(l, 6'h00, TAPS);
    read_regs(l, 6'h10, 2);
    read_regs(l, 6'h20, TAPS);
    read_regs(l, 6'h30, 1);
  endfunction

  function automatic void read_stats(int l);
    read_regs(9, 8 * l, 5);
  endfunction

  // ----------------------------------------------------------------------
  // Samples
  // ----------------------------------------------------------------------

  function automatic void samples_off();
    for (int l = 0; l < 8; l++)
      sample_mode[l] = SAMPLES_OFF;
  endfunction

  function automatic void samples_on(bit [7:0] lanes, int mode = SAMPLES_CHANNEL, int percent = 100);
    for (int l = 0; l < 8; l++)
      if (lanes[l]) begin
        sample_mode[l]   = mode;
        valid_percent[l] = percent;
        burst_length[l]  = 0;
      end
  endfunction

  // Channels reach the converter's full scale and clip. The main cursor is
  // the second symbol, which matches the default coefficients.
  function automatic void default_channels();
    int shapes [8][4] = '{
      '{ 5, 26,  9, -4},
      '{-4, 24, 11,  3},
      '{ 7, 22, -8,  5},
      '{ 3, 28,  6, -2},
      '{-6, 25,  8,  4},
      '{ 4, 23, 12, -5},
      '{ 8, 27, -5,  2},
      '{-3, 21, 10,  7}
    };
    for (int l = 0; l < 8; l++) begin
      channel[l] = shapes[l];
      noise[l]   = 1;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  task automatic run_workload();
    reset_dut();
    write_reg(8, 2, 16'd4);
    command_lanes(8'hff, 1);
    settle();

    count_decisions = 1;
    samples_on(8'hff);
    tick(16);
    $display("FIGURE sustained_from_ns %0.3f", $realtime);
    tick(2384);
    $display("FIGURE sustained_to_ns %0.3f", $realtime);
    samples_off();
    tick(24);
    count_decisions = 0;

    if (last_decision_edge < first_decision_edge || first_decision_edge < 0) begin
      fail("no decisions on pcs");
    end else begin
      real figure = real'(decisions) / real'(last_decision_edge - first_decision_edge + 1);
      $display("FIGURE decisions_per_cycle %0.2f", figure);
      if (figure < 32.0)
        fail($sformatf("decisions per cycle %0.2f below 32", figure));
    end

    // coefficients and statistics, then clear
    for (int l = 0; l < 8; l++) begin
      read_regs(l, 6'h20, TAPS);
      read_regs(l, 6'h30, 1);
      read_stats(l);
    end
    settle(2);
    for (int l = 0; l < 8; l++)
      write_reg(9, 8 * l, 16'h0);
    for (int l = 0; l < 8; l++)
      read_stats(l);
    settle(2);
  endtask

  task automatic run_reset_traffic();
    reset_dut();

    // registers away from their reset values
    write_regs(8, 1, '{16'h005a, 16'h0005, 16'h0002, 16'h0007});
    write_regs(8, 6, '{16'h1234, 16'h0765});
    for (int l = 0; l < 8; l++) begin
      set_presets(l, '{3 - l, 50 + l, -7, 5, 2, -1, 1, 0, 0, 0, 0, 0});
      write_regs(l, 6'h10, '{16'h0500 + 16'(l), 16'd30 + 16'(l)});
    end
    command_lanes(8'hff, 1);
    settle();

    // adapt, then freeze lane 3 with its trained coefficients
    samples_on(8'hff);
    tick(300);
    samples_off();
    tick(20);
    command_lanes(8'h08, 3);
    settle();

    // reset while data flows and request words are offered
    samples_on(8'hff);
    tick(150 + $urandom_range(40));
    read_regs(2, 6'h20, 8);
    read_regs(9, 8 * 5, 5);
    assert_reset();
    tick(2);
    read_regs(8, 0, 8);
    tick(3);
    release_reset();
    tick(2);
    if (rx_first_edge != release_edge + 4)
      fail($sformatf("first request word taken at edge %0d, E5 is %0d", rx_first_edge, release_edge + 4));
    tick(200);
    samples_off();
    settle();

    // reset values
    for (int l = 0; l < 8; l++)
      read_lane_state(l);
    read_regs(8, 0, 16);
    for (int l = 0; l < 8; l++)
      read_stats(l);
    settle(2);
  endtask

  task automatic run_idle_adc();
    assert_reset();
    tick(4);
    set_presets(0, '{-9, 70, 12, -3, 1, 0, 2, -1, 0, 0, 0, 0});
    release_reset();
    tick(2);
    if (rx_first_edge != release_edge + 4)
      fail($sformatf("first request word taken at edge %0d, E5 is %0d", rx_first_edge, release_edge + 4));
    settle(4);

    // nothing but registers, samples never valid
    for (int l = 0; l < 8; l++) begin
      set_presets(l, '{l, 60 - l, -l, 2 * l, -3, 4, -5, 6, 7, 8, 9, 10});
      write_regs(l, 6'h10, '{16'h0400 + 16'(l << 4), 16'h00ff});
    end
    for (int l = 0; l < 8; l++)
      read_lane_state(l);
    write_regs(8, 1, '{16'hffff, 16'hfff9, 16'hfff1, 16'hffff});
    read_regs(8, 0, 16);
    settle(4);

    // commands load presets without samples
    command_lanes(8'b1010_0101, 1);
    settle();
    read_regs(8, 8, 8);
    for (int l = 0; l < 8; l++)
      read_lane_state(l);
    command_lanes(8'b0000_0100, 2);
    command_lanes(8'b0000_0001, 3);
    settle();
    read_regs(8, 8, 8);
    for (int l = 0; l < 8; l++) begin
      read_regs(l, 6'h30, 1);
      read_stats(l);
    end
    settle(2);
  endtask

  task automatic run_framing();
    bit [15:0] data [$];

    // request cut by reset, its tail after reset
    assert_reset();
    tick(2);
    release_reset();
    settle(2);
    send(header(1, 0, 0, 8), 1, 0);
    for (int k = 0; k < 3; k++)
      send(16'h0011 * 16'(k + 1), 0, 0);
    while (rx_queue.size() > 0)
      tick(1);
    rx_pause = 1;
    send(header(0, 0, 6'h10, 1), 0, 1);
    send(16'h0044, 0, 0);
    send(header(0, 8, 0, 1), 0, 0);
    send(16'h0066, 0, 1);
    tick(2);
    assert_reset();
    tick(4);
    release_reset();
    rx_pause = 0;
    settle(2);
    read_regs(0, 0, 8);
    settle(2);

    // response cut by reset
    tx_ready_percent = 100;
    read_regs(2, 0, 8);
    while (!model.current_open || model.current_index < 3)
      tick(1);
    tx_ready_percent = 0;
    tick(1);
    assert_reset();
    tick(5);
    release_reset();
    tx_ready_percent = 100;
    read_regs(8, 0, 2);
    settle(2);
    if (model.responses_cut != 1)
      fail($sformatf("%0d partial responses dropped, expected 1", model.responses_cut));

    // short write, then a correct packet
    send(header(1, 8, 2, 4), 1, 0);
    send(16'h0001, 0, 0);
    send(16'h0002, 0, 1);
    read_regs(8, 2, 4);
    settle(2);

    // long write: no last on the expected last word
    send(header(1, 8, 2, 2), 1, 0);
    send(16'h0005, 0, 0);
    send(16'h0006, 0, 0);
    send(16'h0007, 0, 1);
    send(header(0, 8, 0, 1), 0, 1);
    read_regs(8, 2, 3);
    settle(2);

    // read without last, write with last on its header
    send(header(0, 1, 6'h10, 2), 1, 0);
    send(16'h1234, 0, 1);
    send(header(1, 8, 3, 1), 1, 1);
    send(16'h0009, 0, 1);
    read_regs(8, 3, 1);
    settle(2);

    // first marker inside a packet
    send(header(1, 8, 2, 3), 1, 0);
    send(16'h000a, 0, 0);
    send(header(0, 8, 2, 2), 1, 1);
    send(header(1, 8, 2, 2), 1, 0);
    send(16'h000b, 0, 0);
    send(header(1, 4, 6'h10, 1), 1, 0);
    send(16'h0777, 0, 1);
    read_regs(8, 2, 2);
    read_regs(4, 6'h10, 1);
    settle(2);

    // unknown targets
    for (int target = 10; target < 16; target++) begin
      data.delete();
      for (int k = 0; k <= target % 3; k++)
        data.push_back(16'(target * 17 + k));
      write_regs(target, 2, data);
      read_regs(target, 1, 1 + target % 4);
    end
    read_regs(8, 0, 8);
    settle(2);

    // words between packets and reserved header bits
    send(16'h1111, 0, 0);
    send(16'h2222, 0, 1);
    send(header(0, 8, 2, 1) | 16'h0018, 1, 1);
    send(header(1, 8, 3, 1) | 16'h0018, 1, 0);
    send(16'h000c, 0, 1);
    read_regs(8, 3, 1);
    read_regs(8, 62, 4);
    settle(2);
  endtask

  task automatic run_saturation();
    int clamped_high;
    int clamped_low;

    reset_dut();
    write_regs(8, 2, '{16'h000f, 16'h000c});

    // Every error saturates at this level, so each window sums to
    // 508 x 256. A threshold of 508 keeps the lanes training and 509
    // moves them to tracking.
    write_reg(8, 4, 16'd508);

    // lanes 0 and 1 constant negative samples, 2 and 3 constant positive,
    // 4 to 7 uniform full-scale samples
    constant[0] = -32;
    constant[1] = -17;
    constant[2] = 31;
    constant[3] = 9;
    for (int l = 0; l < 8; l++) begin
      write_regs(l, 6'h10, '{16'hffff, 16'h0000});
      if (l == 1 || l == 3 || l == 5)
        set_presets(l, '{-10, -64, -3, 0, 1, 0, 0, 0, 0, 0, 0, 0});
    end
    command_lanes(8'hff, 1);
    settle();
    samples_on(8'h0f, SAMPLES_CONSTANT);
    samples_on(8'hf0, SAMPLES_UNIFORM);
    tick(300);
    samples_off();
    tick(20);
    for (int l = 0; l < 8; l++) begin
      read_regs(l, 6'h20, TAPS);
      read_regs(l, 6'h30, 1);
      read_stats(l);
    end
    settle(2);

    // constant lanes end at the limits with every error saturated
    for (int l = 0; l < 4; l++) begin
      ffe_lane_model lane = model.lane(l);
      for (int k = 0; k < TAPS; k++)
        if (lane.acc[k] != ((l % 2) ? ACC_MIN : ACC_MAX))
          fail($sformatf("lane %0d tap %0d accumulator %0d is not at its limit", l, k, lane.acc[k]));
      if (lane.snap_errsum != 508 * lane.snap_words)
        fail($sformatf("lane %0d error sum %0d over %0d words, not 508 each", l, lane.snap_errsum, lane.snap_words));
    end
    clamped_high = 0;
    clamped_low  = 0;
    for (int l = 4; l < 8; l++) begin
      clamped_high += model.lane(l).clamped_high;
      clamped_low  += model.lane(l).clamped_low;
    end
    $display("random lanes clamped %0d times high and %0d times low", clamped_high, clamped_low);
    if (clamped_high == 0 || clamped_low == 0)
      fail("random lanes did not reach both accumulator limits");
    read_regs(8, 8, 8);
    settle(2);
    for (int l = 0; l < 8; l++)
      if (model.lane(l).state != TRAIN)
        fail($sformatf("lane %0d left training with TRACK_THRESH at the window sum", l));
    write_reg(8, 4, 16'd509);

    // tracking at code 12, smaller level so that decisions matter
    command_lanes(8'hf0, 2);
    for (int l = 4; l < 8; l++)
      write_regs(l, 6'h10, '{16'h0600, 16'h0010});
    settle();
    samples_on(8'hf0, SAMPLES_UNIFORM, 70);
    samples_on(8'h0f, SAMPLES_CHANNEL, 100);
    tick(400);
    samples_off();
    tick(20);
    for (int l = 0; l < 8; l++) begin
      read_regs(l, 6'h20, TAPS);
      read_stats(l);
    end
    read_regs(8, 8, 8);
    settle(2);
    for (int l = 0; l < 4; l++)
      if (model.lane(l).state != TRACK)
        fail($sformatf("lane %0d still training with TRACK_THRESH above the window sum", l));

    // Four crossings a word take the crossing count past 65535 after
    // 16,384 words, where it must stop.
    for (int l = 0; l < 8; l++) begin
      write_regs(l, 6'h10, '{16'hffff, 16'h0000});
      write_reg(9, 8 * l, 16'h0);
    end
    settle();
    samples_on(8'hff, SAMPLES_UNIFORM, 100);
    tick(16400);
    samples_off();
    tick(20);
    for (int l = 0; l < 8; l++)
      read_stats(l);
    settle(2);
    for (int l = 0; l < 8; l++)
      if (model.lane(l).snap_over != 65535 || model.lane(l).snap_words <= 16384)
        fail($sformatf("lane %0d counted %0d crossings in %0d words, expected to stop at 65535",
                       l, model.lane(l).snap_over, model.lane(l).snap_words));
  endtask

  task automatic run_backpressure();
    int     choice;
    int     l;
    longint taken;

    reset_dut();
    tx_ready_percent = 35;
    rx_gap_percent   = 30;
    samples_on(8'hff, SAMPLES_CHANNEL, 80);
    tick(20);
    for (int packet = 0; packet < 70; packet++) begin
      choice = $urandom_range(7);
      l      = $urandom_range(7);
      case (choice)
        0: read_regs(8, 0, $urandom_range(8, 1));
        1: write_reg(8, $urandom_range(4, 2), 16'($urandom()));
        2: read_regs(l, $urandom_range(63), $urandom_range(8, 1));
        3: write_regs(l, 6'h10, '{16'($urandom()), 16'($urandom())});
        4: set_presets(l, '{$urandom_range(255), $urandom_range(255), $urandom_range(255)});
        5: begin
          send(header(1, 8, 4, 3), 1, 0);
          send(16'($urandom()), 0, 1);
        end
        6: read_regs(l, 6'h20, TAPS);
        default: read_regs(8, 6'h38, 8);
      endcase
      if ($urandom_range(3) == 0)
        tick($urandom_range(30));
    end
    settle(2);
    if (model.responses_seen < 70)
      fail($sformatf("%0d responses seen, expected at least 70", model.responses_seen));

    // A response held by cfg_tx_ready stops the decoder, so the buffer
    // takes two more words and cfg_rx_ready then stays low.
    rx_gap_percent   = 0;
    tx_ready_percent = 0;
    read_regs(8, 0, 4);
    for (int k = 1; k <= 4; k++)
      read_regs(8, k, 1);
    while (rx_queue.size() > 4)
      tick(1);
    taken = rx_taken;
    tick(40);
    if (rx_taken - taken != 2 || cfg_rx_ready !== 1'b0)
      fail($sformatf("%0d words taken while a response was held, cfg_rx_ready %b; expected 2 and 0",
                     rx_taken - taken, cfg_rx_ready));
    tx_ready_percent = 100;
    settle(2);
  endtask

  task automatic run_valid_gaps();
    reset_dut();
    write_reg(8, 2, 16'd5);
    command_lanes(8'hff, 1);
    settle();
    samples_on(8'hff);
    valid_percent = '{90, 50, 20, 75, 60, 35, 95, 50};
    burst_length  = '{0, 0, 0, 6, 0, 12, 0, 3};
    tick(2200);
    samples_off();
    tick(20);
    for (int l = 0; l < 8; l++) begin
      read_regs(l, 6'h20, TAPS);
      read_stats(l);
    end
    settle(2);
  endtask

  function automatic void report_change(string what, bit [7:0] lanes);
    string line = "";
    for (int l = 0; l < 8; l++)
      if (lanes[l])
        line = {line, $sformatf(" %0d/%0d", model.lane(l).change_offset_taken, model.hypo[l].size())};
    $display("%s acted at edge P+n, n/hypotheses per lane:%s", what, line);
  endfunction

  task automatic run_modes();
    reset_dut();
    write_regs(8, 2, '{16'd6, 16'd2, 16'd0});
    command_lanes(8'hff, 1);
    settle();
    samples_on(8'hff);
    tick(150);

    // step change in mid training, edge unknown to the bench
    model.change_span = 16;
    model.change_lanes = 8'hff;
    write_reg(8, 2, 16'd3);
    wait_idle();
    tick(250);
    report_change("TRAIN_SHIFT", 8'hff);

    // track, freeze and restart while data flows
    model.change_lanes = 8'h01;
    write_reg(8, 8, 16'd2);
    wait_idle();
    tick(150);
    report_change("ADAPT_0 track", 8'h01);
    model.change_lanes = 8'h02;
    write_reg(8, 9, 16'd3);
    wait_idle();
    tick(150);
    report_change("ADAPT_1 freeze", 8'h02);
    model.change_lanes = 8'h04;
    write_reg(8, 10, 16'd1);
    wait_idle();
    tick(150);
    report_change("ADAPT_2 start", 8'h04);

    // automatic change to tracking at the next window end
    model.change_lanes = 8'hfc;
    model.auto_offsets = '{-1, 0, 1, 2};
    write_reg(8, 4, 16'd1023);
    wait_idle();
    tick(650);
    samples_off();
    tick(20);
    model.change_span = 0;
    model.auto_offsets = '{0};

    // read-back picks among the hypotheses left
    read_regs(8, 8, 8);
    for (int l = 0; l < 8; l++) begin
      read_regs(l, 6'h20, TAPS);
      read_regs(l, 6'h30, 1);
    end
    settle(2);
    for (int l = 0; l < 8; l++) begin
      int wanted = (l == 1) ? FREEZE : TRACK;
      if (model.lane(l).state != wanted)
        fail($sformatf("lane %0d ends in state %0d, expected %0d", l, model.lane(l).state, wanted));
      if (model.lane(l).auto_offset_taken == NOT_TAKEN)
        $display("lane %0d: %0d hypotheses left after read-back", l, model.hypo[l].size());
      else
        $display("lane %0d: %0d hypotheses left after read-back, automatic change %0d edges after the nominal edge",
                 l, model.hypo[l].size(), model.lane(l).auto_offset_taken);
      read_stats(l);
    end
    settle(2);
  endtask

  task automatic run_aligner();
    reset_dut();
    write_regs(8, 6, '{16'h3210, 16'h7654});
    command_lanes(8'hff, 1);
    settle();
    samples_on(8'hff, SAMPLES_CHANNEL, 70);
    burst_length = '{0, 4, 0, 9, 0, 2, 0, 5};
    tick(500);
    samples_off();
    tick(30);

    write_regs(8, 6, '{16'hffff, 16'h0305});
    read_regs(8, 6, 2);
    settle();
    samples_on(8'hff, SAMPLES_CHANNEL, 85);
    tick(500);
    samples_off();
    tick(30);
    write_regs(8, 6, '{16'h2046, 16'h5713});
    settle();
    samples_on(8'hff, SAMPLES_UNIFORM, 100);
    tick(300);
    samples_off();
    tick(30);
    read_regs(8, 6, 2);
    settle(2);

    // Delay changes with words in the delay line, each lane's edge unknown
    // at first. Every lane moves, so that its words are repeated or
    // skipped and the edge is seen on pcs.
    model.strict_merge = 1;
    model.change_span  = 12;
    model.change_lanes = 8'hff;
    samples_on(8'hff, SAMPLES_UNIFORM, 100);
    tick(40);
    write_reg(8, 6, 16'h0527);
    wait_idle();
    tick(40);
    write_reg(8, 7, 16'h0362);
    wait_idle();
    tick(40);
    samples_off();
    tick(30);
    model.change_span = 0;
    report_change("ALIGN", 8'hff);
    if (!model.learn_offset(8'hff, 0))
      fail(model.message);

    // A far level and constant samples give the same gradient at every
    // edge, so at step code 0 each ACC read pins its own execution edge.
    write_reg(8, 2, 16'd0);
    for (int l = 0; l < 4; l++) begin
      write_reg(l, 6'h10, 16'hffff);
      constant[l] = 9 - 6 * l;
    end
    settle();
    samples_on(8'h0f, SAMPLES_CONSTANT);
    tick(40);
    model.calibrate_reads = 1;
    model.calibrate_span  = 12;
    for (int l = 0; l < 4; l++) begin
      read_regs(l, 6'h20 + CURSOR, 1);
      wait_idle();
    end
    model.calibrate_reads = 0;
    model.strict_merge    = 0;
    if (!model.learn_offset(8'h0f, 1))
      fail(model.message);
    samples_off();
    tick(30);
    $display("first access of an idle request acts %0d edges after its last word (write), %0d (tile read)",
             model.write_offset, model.read_offset);

    // Statistics clear and snapshot, each at the edge of an error word
    write_reg(8, 2, 16'd1);
    for (int l = 0; l < 4; l++)
      write_reg(l, 6'h10, 16'h0600);
    settle();
    samples_on(8'hff, SAMPLES_UNIFORM, 100);
    tick(20);
    for (int l = 0; l < 4; l++) begin
      write_reg(9, 8 * l, 16'h0);
      wait_idle();
      tick(3 + 5 * l);
      read_stats(l);
      wait_idle();
    end
    samples_off();
    tick(20);
    for (int l = 0; l < 4; l++) begin
      if (!model.lane(l).clear_met || !model.lane(l).snapshot_met)
        fail($sformatf("lane %0d: no error word at the edge of its clear or snapshot", l));
      read_stats(l);
    end
    read_regs(8, 6, 2);
    settle(2);
  endtask

  task automatic run_convergence();
    longint mean [2][8];
    longint words;

    // Channels inside the converter's range, without noise. One tap ahead
    // of the cursor cannot cancel a large precursor, so the ISI is mostly
    // post-cursor.
    int shapes [8][4] = '{
      '{ 1, 20,  7, -3},
      '{ 0, 18, -6,  4},
      '{-1, 22,  5,  2},
      '{ 1, 19,  8, -2},
      '{ 0, 21, -7,  3},
      '{-1, 17,  9,  4},
      '{ 1, 23, -4, -3},
      '{ 0, 20,  6,  5}
    };
    for (int l = 0; l < 8; l++) begin
      channel[l] = shapes[l];
      noise[l]   = 0;
    end

    reset_dut();
    write_reg(8, 2, 16'd1);
    for (int l = 0; l < 8; l++)
      set_presets(l, '{(l % 2) ? -8 : 8, 40, (l % 3) ? 8 : -8, 0, 0, 0, 0, 0, 0, 0, 0, 0});
    command_lanes(8'hff, 1);
    settle();

    // early window, training without counting, late window
    for (int window = 0; window < 2; window++) begin
      for (int l = 0; l < 8; l++)
        write_reg(9, 8 * l, 16'h0);
      settle();
      samples_on(8'hff);
      tick(200);
      samples_off();
      tick(20);
      for (int l = 0; l < 8; l++)
        read_stats(l);
      settle(2);
      for (int l = 0; l < 8; l++) begin
        words = model.lane(l).snap_words;
        mean[window][l] = (words == 0) ? 0 : longint'(model.lane(l).snap_errsum) * 100 / words;
        if (words == 0)
          fail($sformatf("lane %0d counted no error words", l));
      end
      if (window == 0) begin
        samples_on(8'hff);
        tick(700);
        samples_off();
        tick(20);
      end
    end

    // the error must fall, whatever the model says
    for (int l = 0; l < 8; l++) begin
      $display("lane %0d mean err_abs x100: %0d early, %0d late", l, mean[0][l], mean[1][l]);
      if (mean[1][l] * 10 > mean[0][l] * 6)
        fail($sformatf("lane %0d mean error fell only from %0d to %0d (x100)", l, mean[0][l], mean[1][l]));
    end
  endtask

  task automatic run_registers();
    reset_dut();

    // top registers, masks and holes
    read_regs(8, 0, 16);
    write_regs(8, 0, '{16'h1234, 16'hff00, 16'hfffa, 16'hfff5, 16'hfdff, 16'hffff, 16'hffff, 16'hffff});
    read_regs(8, 0, 8);
    write_regs(8, 16, '{16'hffff, 16'hffff, 16'hffff, 16'hffff});
    read_regs(8, 16, 8);
    read_regs(8, 56, 8);

    // METAL_REV alone and between its neighbours, writes ignored
    read_regs(8, 5, 1);
    write_reg(8, 5, ~METAL_REV);
    read_regs(8, 5, 1);
    write_regs(8, 4, '{16'h0155, 16'h0000, 16'h0123});
    read_regs(8, 4, 3);
    write_regs(8, 1, '{16'h00ff, 16'h0008, 16'h0003, 16'h0000, 16'h0000, 16'h0000, 16'h0000});
    settle(2);

    // tile registers, masks and holes
    for (int l = 0; l < 8; l++) begin
      write_regs(l, 6'h00, '{16'hff80, 16'h7f7f, 16'h0001, 16'hfffe, 16'h00aa, 16'h0055, 16'h8000, 16'h0080});
      write_regs(l, 6'h08, '{16'hffff, 16'hffff, 16'hffff, 16'hffff, 16'hffff, 16'hffff, 16'hffff, 16'hffff});
      write_regs(l, 6'h10, '{16'h8421, 16'hffff, 16'hffff});
      write_regs(l, 6'h20, '{16'h1111, 16'h2222});
      write_reg(l, 6'h30, 16'hffff);
    end
    for (int l = 0; l < 8; l++) begin
      if (l == 0 || l == 5)
        read_regs(l, 0, 64);
      else
        read_lane_state(l);
    end
    settle(2);

    // statistics gating, threshold crossings and level
    write_reg(8, 1, 16'h00c3);
    for (int l = 0; l < 8; l++) begin
      set_presets(l, '{0, 64, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0});
      write_regs(l, 6'h10, '{16'h0500 + 16'(64 * l), 16'(8 * l)});
    end
    command_lanes(8'hff, 1);
    settle();
    command_lanes(8'hff, 3);
    settle();
    samples_on(8'hff, SAMPLES_CHANNEL, 90);
    tick(300);
    samples_off();
    tick(20);
    for (int l = 0; l < 8; l++)
      read_stats(l);
    read_regs(9, 5, 3);
    settle(2);

    // snapshot fields hold until the next snapshot, a clear leaves them
    write_reg(8, 1, 16'h00ff);
    samples_on(8'hff, SAMPLES_CHANNEL, 90);
    tick(100);
    samples_off();
    tick(20);
    for (int l = 0; l < 8; l++) begin
      read_regs(9, 8 * l + 1, 4);
      write_reg(9, 8 * l, 16'h0);
      read_regs(9, 8 * l + 1, 4);
      read_stats(l);
    end
    settle(2);
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  initial begin
    model               = new();
    errors              = 0;
    cycle               = 0;
    cycle_limit         = 24000;
    rst_history         = 8'h0;
    judge_edge          = -1;
    judging             = 1'b0;

    // The reset is asserted at the first falling edge rather than at time
    // zero, so that the synchronizer sees a falling rst_n from any start.
    rst_n               = 1'b1;
    rst_drive           = 1'b0;
    rx_pause            = 1'b0;
    rx_gap_percent      = 0;
    rx_pending          = 1'b0;
    rx_first_edge       = -1;
    rx_taken            = 0;
    last_transfer_edge  = 0;
    tx_ready_percent    = 100;
    tx_pending          = 1'b0;
    tx_hold             = 1'b0;
    count_decisions     = 1'b0;
    decisions           = 0;
    first_decision_edge = -1;
    last_decision_edge  = -1;
    max_hypotheses      = 0;
    scan_clk            = 1'b0;
    test_mode           = 1'b0;
    scan_en             = 1'b0;
    scan_in             = '0;
    cfg_rx_valid        = 1'b0;
    cfg_rx_first        = 1'b0;
    cfg_rx_last         = 1'b0;
    cfg_rx_data         = '0;
    cfg_tx_ready        = 1'b0;
    for (int l = 0; l < 8; l++) begin
      adc_valid[l]     = 1'b0;
      adc_data[l]      = '0;
      sample_mode[l]   = SAMPLES_OFF;
      valid_percent[l] = 100;
      burst_length[l]  = 0;
      burst_left[l]    = 0;
      burst_on[l]      = 0;
      constant[l]      = 0;
      symbols[l]       = '{1, -1, 1, -1};
    end
    default_channels();

    verbose = $test$plusargs("verbose");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    case (test_name)
      "workload":      run_workload();
      "reset_traffic": run_reset_traffic();
      "idle_adc":      run_idle_adc();
      "framing":       run_framing();
      "saturation":    run_saturation();
      "backpressure":  run_backpressure();
      "valid_gaps":    run_valid_gaps();
      "modes":         run_modes();
      "aligner":       run_aligner();
      "convergence":   run_convergence();
      "registers":     run_registers();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing outstanding at the end
    if (!model.idle() || rx_queue.size() > 0)
      fail("requests or responses outstanding at the end");
    $display("%s: %0d cycles, %0d responses, %0d hypotheses at most", test_name, cycle,
             model.responses_seen, max_hypotheses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
