// ----------------------------------------------------------------------
// ffe_lane_tb.sv: lane tile testbench at the tile's own ports
// ----------------------------------------------------------------------

module ffe_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ffe_pkg::TAPS;
  import ffe_pkg::CURSOR;
  import ffe_pkg::FILL_WORDS;
  import ffe_pkg::HIST;
  import ffe_lane_model_pkg::ffe_lane_model;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam int ADDR_PRESET     = 'h00;
  localparam int ADDR_LEVEL      = 'h10;
  localparam int ADDR_ERR_THRESH = 'h11;
  localparam int ADDR_ACC        = 'h20;
  localparam int ADDR_STATUS     = 'h30;

  localparam bit [15:0] STATUS_FILLED  = 16'h0100;
  localparam bit [15:0] STATUS_ENABLED = 16'h0200;

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic [23:0] adc_data;
  logic        adc_valid;
  logic [3:0]  dec_data;
  logic        dec_valid;
  logic [9:0]  err_abs;
  logic [3:0]  err_over;
  logic        err_valid;
  logic        csr_valid;
  logic        csr_write;
  logic [5:0]  csr_addr;
  logic [15:0] csr_wdata;
  logic [15:0] csr_rdata;
  logic        csr_rvalid;
  logic        adapt_enable;
  logic        adapt_load;
  logic [3:0]  adapt_shift;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  ffe_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .dec_data     (dec_data),
    .dec_valid    (dec_valid),
    .err_abs      (err_abs),
    .err_over     (err_over),
    .err_valid    (err_valid),
    .csr_valid    (csr_valid),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (csr_rdata),
    .csr_rvalid   (csr_rvalid),
    .adapt_enable (adapt_enable),
    .adapt_load   (adapt_load),
    .adapt_shift  (adapt_shift),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ----------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------

  typedef struct {
    bit        write;
    int        addr;
    bit [15:0] data;
    bit        check;
    bit [15:0] wanted;
  } access_t;

  ffe_lane_model model;
  string         test_name;
  int            seed;
  longint        cycle;
  longint        cycle_limit;
  int            errors;

  // reset, as the tile's own reset register holds it
  bit            rst_level;
  bit            reset_reg;
  bit            reset_sampled;
  bit            judging;
  longint        reset_edges;

  // accesses
  access_t       access_queue [$];
  access_t       driven;
  access_t       pending;
  bit            pending_valid;
  longint        reads_done;
  longint        writes_done;
  int            access_percent;

  // history fill, for STATUS
  bit            word_held;
  int            words_entered;

  // samples and adaptation inputs
  int            valid_percent;
  bit            enable_level;
  int            shift_level;
  bit            load_next;
  bit            adapt_random;
  longint        decisions_seen;
  longint        errors_seen;
  longint        loads_seen;
  longint        updates_seen;

  // errors judged by the bench, kept per edge at index edge % 8
  bit            own_errors;
  bit            near_level;
  int            sample_history [HIST];
  int            filled_words;
  bit            flight_ok [8];
  int            flight_y [8][4];
  int            level_after [8];
  int            thresh_after [8];
  longint        judged_words;
  longint        told_apart [4];

  // ----------------------------------------------------------------------
  // Clock and watchdog
  // ----------------------------------------------------------------------

  real period_ns;

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    automatic real limit_ns = 0.941;
    void'($value$plusargs("period_ns=%f", limit_ns));
    #(limit_ns * 20000.0);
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

  // ----------------------------------------------------------------------
  // Register values from the interface document
  // ----------------------------------------------------------------------

  function automatic bit [15:0] reset_value(int addr);
    if (addr < TAPS)
      return (addr == CURSOR) ? 16'd64 : 16'd0;
    if (addr == ADDR_LEVEL)
      return 16'h0600;
    if (addr == ADDR_ERR_THRESH)
      return 16'd64;
    if (addr >= ADDR_ACC && addr < ADDR_ACC + TAPS)
      return (addr - ADDR_ACC == CURSOR) ? 16'h4000 : 16'h0;
    if (addr == ADDR_STATUS)
      return 16'(TAPS);
    return 16'h0;
  endfunction

  // read-back of a write, or -1 where the write is ignored
  function automatic int written_value(int addr, bit [15:0] data);
    if (addr < TAPS)
      return int'(data[7:0]);
    if (addr == ADDR_LEVEL)
      return int'(data);
    if (addr == ADDR_ERR_THRESH)
      return int'(data[6:0]);
    return -1;
  endfunction

  // ACC_k read-back after a load of a preset
  function automatic bit [15:0] loaded_acc(int coef);
    return 16'(coef * 256);
  endfunction

  // ----------------------------------------------------------------------
  // Random stimulus
  // ----------------------------------------------------------------------

  // Near LEVEL / 64 the cursor tap alone gives errors that are mostly
  // short of saturation, so that a new LEVEL changes them.
  function automatic bit [23:0] random_word();
    bit [23:0] word;
    if (!near_level)
      return 24'($urandom);
    for (int p = 0; p < 4; p++)
      word[6*p +: 6] = 6'(($urandom_range(1) ? 1 : -1) * int'($urandom_range(26, 22)));
    return word;
  endfunction

  function automatic bit [15:0] random_level();
    return 16'(1440 + $urandom_range(200));
  endfunction

  function automatic int random_addr();
    case ($urandom_range(9))
      0, 1, 2: return $urandom_range(TAPS - 1);
      3, 4:    return ADDR_ACC + $urandom_range(TAPS - 1);
      5:       return ADDR_LEVEL + $urandom_range(1);
      6:       return ADDR_STATUS;
      default: return $urandom_range(63);
    endcase
  endfunction

  // Writes to LEVEL and ERR_THRESH are left out, because the model applies
  // them at a word's capture while the tile applies them at edges 4 and 5.
  function automatic access_t random_access();
    access_t access;
    access.write  = ($urandom_range(2) == 0);
    access.data   = 16'($urandom);
    access.check  = 1'b0;
    access.wanted = 16'h0;
    if (access.write) begin
      access.addr = $urandom_range(63);
      if (access.addr == ADDR_LEVEL || access.addr == ADDR_ERR_THRESH || $urandom_range(1))
        access.addr = $urandom_range(TAPS - 1);
    end else begin
      access.addr = random_addr();
    end
    return access;
  endfunction

  // ----------------------------------------------------------------------
  // Error words from the pipeline
  // ----------------------------------------------------------------------

  function automatic int slot(longint at_edge);
    return int'(at_edge & 7);
  endfunction

  function automatic void error_word(int y [4], int level, int thresh, output bit [9:0] sum, output bit [3:0] over);
    int value;
    int magnitude;
    sum  = '0;
    over = '0;
    for (int p = 0; p < 4; p++) begin
      value = (y[p] >= 0) ? level - y[p] : -level - y[p];
      if (value > 127)
        value = 127;
      if (value < -127)
        value = -127;
      magnitude = (value < 0) ? -value : value;
      sum      += 10'(magnitude);
      over[p]   = (magnitude > thresh);
    end
  endfunction

  // Runs at every edge, before the inputs change. The coefficients are
  // taken at their defaults, so a run that judges errors this way must
  // neither load nor adapt.
  function automatic void follow_errors(bit reset_now, bit write_now, int write_addr, bit [15:0] write_data);
    int window [HIST + 4];
    int here;

    here = slot(cycle);

    // LEVEL and ERR_THRESH as they stand after this edge
    level_after[here]  = level_after[slot(cycle - 1)];
    thresh_after[here] = thresh_after[slot(cycle - 1)];
    if (reset_now) begin
      level_after[here]  = 'h0600;
      thresh_after[here] = 64;
    end else if (write_now && write_addr == ADDR_LEVEL) begin
      level_after[here] = int'(write_data);
    end else if (write_now && write_addr == ADDR_ERR_THRESH) begin
      thresh_after[here] = int'(write_data[6:0]);
    end

    // word captured at this edge
    for (int j = 0; j < HIST; j++)
      window[j] = sample_history[j];
    for (int p = 0; p < 4; p++)
      window[HIST + p] = int'($signed(adc_data[6*p +: 6]));
    flight_ok[here] = (adc_valid === 1'b1) && !reset_now && (filled_words >= FILL_WORDS);
    for (int p = 0; p < 4; p++) begin
      flight_y[here][p] = 0;
      for (int k = 0; k < TAPS; k++)
        flight_y[here][p] += ((k == CURSOR) ? 64 : 0) * window[HIST + p - k];
    end

    // history
    if (reset_now) begin
      flight_ok      = '{default: 1'b0};
      sample_history = '{default: 0};
      filled_words   = 0;
    end else if (adc_valid === 1'b1) begin
      for (int j = 0; j < HIST; j++)
        sample_history[j] = window[j + 4];
      if (filled_words < FILL_WORDS)
        filled_words++;
    end
  endfunction

  function automatic string shifted_timing(int index);
    case (index)
      0:       return "LEVEL one edge early";
      1:       return "LEVEL one edge late";
      2:       return "ERR_THRESH one edge early";
      default: return "ERR_THRESH one edge late";
    endcase
  endfunction

  // The outputs at edge K belong to the word captured at K - 5. Its errors
  // were registered at K - 1 with the LEVEL that stood after edge K - 2,
  // and err_over at K with the ERR_THRESH that stood after K - 1. The word
  // is also worked out with LEVEL one edge early and late, then ERR_THRESH
  // early and late, to count the words at which the stimulus tells each
  // of them from the right edge.
  function automatic void judge_errors();
    int       word;
    bit [9:0] want_abs;
    bit [3:0] want_over;
    bit [9:0] other_abs [4];
    bit [3:0] other_over [4];
    string    timing;

    word = slot(cycle - 5);
    if (!flight_ok[word]) begin
      if (err_valid !== 1'b0 || err_abs !== 10'h0 || err_over !== 4'h0)
        fail($sformatf("err_valid %b err_abs %0d err_over %b, expected no error word", err_valid, err_abs, err_over));
      return;
    end

    error_word(flight_y[word], level_after[slot(cycle - 2)], thresh_after[slot(cycle - 1)], want_abs, want_over);
    error_word(flight_y[word], level_after[slot(cycle - 1)], thresh_after[slot(cycle - 1)], other_abs[0], other_over[0]);
    error_word(flight_y[word], level_after[slot(cycle - 3)], thresh_after[slot(cycle - 1)], other_abs[1], other_over[1]);
    error_word(flight_y[word], level_after[slot(cycle - 2)], thresh_after[slot(cycle)], other_abs[2], other_over[2]);
    error_word(flight_y[word], level_after[slot(cycle - 2)], thresh_after[slot(cycle - 2)], other_abs[3], other_over[3]);
    judged_words++;
    foreach (told_apart[i])
      if ({other_abs[i], other_over[i]} != {want_abs, want_over})
        told_apart[i]++;

    if (err_valid === 1'b1 && err_abs === want_abs && err_over === want_over)
      return;
    timing = "";
    foreach (other_abs[i])
      if (timing == "" && {err_abs, err_over} === {other_abs[i], other_over[i]})
        timing = {", as with ", shifted_timing(i)};
    fail($sformatf("err_valid %b err_abs %0d err_over %b, expected 1 %0d %b (LEVEL %0d, ERR_THRESH %0d)%s",
                   err_valid, err_abs, err_over, want_abs, want_over, level_after[slot(cycle - 2)],
                   thresh_after[slot(cycle - 1)], timing));
  endfunction

  // ----------------------------------------------------------------------
  // One cycle, run at the falling edge
  // ----------------------------------------------------------------------

  function automatic void cycle_work();
    bit        reset_now;
    access_t   executed;
    bit        executed_valid;
    bit        read_due;
    bit [15:0] read_data;
    bit        want_valid;
    bit [3:0]  want_bits;
    bit [9:0]  want_abs;
    bit [3:0]  want_over;

    cycle++;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL %s watchdog: cycle limit %0d reached", test_name, cycle_limit);
      $finish;
    end

    // The tile registers rst_n once, so a low rst_n resets the edge after.
    // Outputs are judged once a known reset edge has passed.
    reset_now = reset_reg;
    if (reset_now && reset_sampled) begin
      if (!judging)
        $display("%s: first reset edge at cycle %0d", test_name, cycle);
      judging = 1'b1;
    end
    if (reset_now)
      reset_edges++;
    reset_reg     = (rst_n !== 1'b1);
    reset_sampled = 1'b1;

    // Access executed at this edge. The model counts a word for STATUS at
    // its capture, but it enters the history one edge later, so the bench
    // keeps that bit itself.
    executed       = pending;
    executed_valid = pending_valid && !reset_now;
    read_due       = executed_valid && !executed.write;
    read_data      = read_due ? model.read_tile(executed.addr) : 16'h0;
    if (read_due && executed.addr == ADDR_STATUS)
      read_data[8] = (words_entered >= FILL_WORDS);
    if (read_due)
      reads_done++;
    if (executed_valid && executed.write)
      writes_done++;

    // words in the history
    if (reset_now) begin
      words_entered = 0;
    end else if (word_held && words_entered < FILL_WORDS) begin
      words_entered++;
    end
    word_held = (adc_valid === 1'b1) && !reset_now;

    // access captured at this edge
    pending       = driven;
    pending_valid = (csr_valid === 1'b1) && !reset_now;

    // model of this edge, its tile input register fed from the ports
    if (!reset_now && model.adapt_load[3])
      loads_seen++;
    else if (!reset_now && model.adapt_enable[3] && model.grad_ok[5])
      updates_seen++;
    model.adapt_enable[2] = (adapt_enable === 1'b1);
    model.adapt_load[2]   = (adapt_load === 1'b1);
    model.adapt_shift[2]  = int'(adapt_shift);
    model.step(adc_valid === 1'b1, adc_data, reset_now, 1'b0);
    if (executed_valid && executed.write)
      model.write_tile(executed.addr, executed.data);
    follow_errors(reset_now, executed_valid && executed.write, executed.addr, executed.data);

    if (judging) begin
      // register bank
      if (csr_rvalid !== read_due || csr_rdata !== read_data)
        fail($sformatf("csr_rvalid %b csr_rdata %h, expected %b %h%s", csr_rvalid, csr_rdata, read_due,
                       read_data, read_due ? $sformatf(" (read of %02h)", executed.addr) : ""));
      if (read_due && executed.check && csr_rdata !== executed.wanted)
        fail($sformatf("read of %02h gives %h, the interface document gives %h", executed.addr, csr_rdata,
                       executed.wanted));

      // decisions
      want_valid = model.dec_ok[4];
      want_bits  = want_valid ? model.dec_bits[4] : 4'h0;
      if (dec_valid !== want_valid || dec_data !== want_bits)
        fail($sformatf("dec_valid %b dec_data %b, expected %b %b", dec_valid, dec_data, want_valid, want_bits));
      if (want_valid)
        decisions_seen++;

      // errors
      want_valid = model.err_ok[5];
      want_abs   = want_valid ? 10'(model.err_abs[5]) : 10'h0;
      want_over  = want_valid ? model.err_over[5] : 4'h0;
      if (own_errors)
        judge_errors();
      else if (err_valid !== want_valid || err_abs !== want_abs || err_over !== want_over)
        fail($sformatf("err_valid %b err_abs %0d err_over %b, expected %b %0d %b", err_valid, err_abs, err_over,
                       want_valid, want_abs, want_over));
      if (want_valid)
        errors_seen++;
    end

    // next inputs
    rst_n = rst_level;

    adc_valid = ($urandom_range(99) < valid_percent);
    adc_data  = random_word();

    if (adapt_random) begin
      if ($urandom_range(99) < 3)
        enable_level = !enable_level;
      if ($urandom_range(99) < 3)
        shift_level = $urandom_range(15);
      if ($urandom_range(99) < 2)
        load_next = 1'b1;
    end
    adapt_enable = enable_level;
    adapt_shift  = 4'(shift_level);
    adapt_load   = load_next;
    load_next    = 1'b0;

    // Idle cycles carry random address and data, which the tile must ignore.
    if (access_queue.size() == 0 && access_percent > 0 && $urandom_range(99) < access_percent)
      access_queue.push_back(random_access());
    if (access_queue.size() > 0) begin
      driven    = access_queue.pop_front();
      csr_valid = 1'b1;
    end else begin
      driven       = random_access();
      driven.check = 1'b0;
      csr_valid    = 1'b0;
    end
    csr_write = driven.write;
    csr_addr  = 6'(driven.addr);
    csr_wdata = driven.data;
  endfunction

  // Every check runs here, once, so that the test tasks only wait on it.
  event cycle_done;

  // A clock that starts at 1 falls at time zero, before any rising edge.
  always @(negedge clk) begin
    if ($realtime > 0.0) begin
      cycle_work();
      -> cycle_done;
    end
  end

  task automatic tick(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  // ----------------------------------------------------------------------
  // Accesses
  // ----------------------------------------------------------------------

  function automatic void write_reg(int addr, bit [15:0] data);
    access_queue.push_back('{write: 1'b1, addr: addr, data: data, check: 1'b0, wanted: 16'h0});
  endfunction

  function automatic void read_reg(int addr);
    access_queue.push_back('{write: 1'b0, addr: addr, data: 16'($urandom), check: 1'b0, wanted: 16'h0});
  endfunction

  function automatic void read_expect(int addr, bit [15:0] wanted);
    access_queue.push_back('{write: 1'b0, addr: addr, data: 16'($urandom), check: 1'b1, wanted: wanted});
  endfunction

  // Waits until every queued access has executed and the read data is out.
  task automatic settle(int extra = 3);
    while (access_queue.size() > 0)
      tick(1);
    tick(extra);
  endtask

  function automatic void read_defaults();
    for (int addr = 0; addr < 64; addr++)
      read_expect(addr, reset_value(addr));
  endfunction

  // ----------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------

  task automatic assert_reset(int hold);
    rst_level = 1'b0;
    tick(hold);
  endtask

  // Returns after the edge that first samples rst_n high, so that an
  // access queued next is captured at the first edge out of reset.
  task automatic release_reset();
    rst_level = 1'b1;
    tick(1);
  endtask

  task automatic reset_tile(int hold = 4);
    assert_reset(hold);
    release_reset();
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  task automatic run_registers();
    bit [15:0] data [64];
    int        value;

    reset_tile();

    // defaults, one access every cycle
    read_defaults();
    settle();

    // reset alone, with quiet inputs and no read after it
    assert_reset(3);
    release_reset();
    tick(12);
    if (reads_done != 64)
      fail($sformatf("%0d reads executed, 64 expected", reads_done));

    // access in the first cycle after reset
    read_expect(ADDR_LEVEL, 16'h0600);
    read_expect(ADDR_ACC + CURSOR, 16'h4000);
    settle();

    // every address written, then read back
    foreach (data[addr])
      data[addr] = 16'($urandom);
    data[0]          = 16'hff80;
    data[1]          = 16'h007f;
    data[ADDR_LEVEL] = 16'h8421;
    for (int addr = 0; addr < 64; addr++)
      write_reg(addr, data[addr]);
    for (int addr = 0; addr < 64; addr++) begin
      value = written_value(addr, data[addr]);
      read_expect(addr, (value < 0) ? reset_value(addr) : 16'(value));
    end
    settle();

    // write and read of one register on consecutive cycles
    write_reg(ADDR_ERR_THRESH, 16'hffaa);
    read_expect(ADDR_ERR_THRESH, 16'h002a);
    write_reg(ADDR_LEVEL, 16'h0040);
    read_expect(ADDR_LEVEL, 16'h0040);
    write_reg(2, 16'h1234);
    read_expect(2, 16'h0034);
    settle();

    // a write to a preset never moves the accumulators
    for (int k = 0; k < TAPS; k++)
      read_expect(ADDR_ACC + k, reset_value(ADDR_ACC + k));
    settle();

    // accesses held off while reset is asserted
    rst_level = 1'b0;
    write_reg(ADDR_LEVEL, 16'h1111);
    read_reg(ADDR_LEVEL);
    settle(4);
    release_reset();
    tick(8);
    read_defaults();
    settle();

    // status bits
    enable_level  = 1'b1;
    valid_percent = 100;
    tick(6);
    read_expect(ADDR_STATUS, 16'(TAPS) | STATUS_FILLED | STATUS_ENABLED);
    settle();
    enable_level  = 1'b0;
    valid_percent = 0;
    tick(12);
    read_expect(ADDR_STATUS, 16'(TAPS) | STATUS_FILLED);
    settle();

    // reset with an access at its first cycle out, twice in a row
    for (int i = 0; i < 2; i++) begin
      reset_tile(2 + i);
      read_expect(ADDR_STATUS, 16'(TAPS));
      write_reg(ADDR_LEVEL, 16'h0123);
      read_expect(ADDR_LEVEL, 16'h0123);
      settle();
    end
    reset_tile(1);
    write_reg(CURSOR, 16'h0011);
    read_expect(CURSOR, 16'h0011);
    read_expect(ADDR_ACC + CURSOR, 16'h4000);
    settle();
  endtask

  task automatic run_adaptation();
    int        first [TAPS];
    int        second [TAPS];
    int        taps [2];
    bit [19:0] acc_saved [TAPS];
    bit        moved;

    reset_tile();
    for (int k = 0; k < TAPS; k++) begin
      first[k]  = int'($urandom_range(120)) - 60;
      second[k] = int'($urandom_range(120)) - 60;
      if (second[k] == first[k])
        second[k] = first[k] + 1;
    end
    first[CURSOR]  = 24;
    second[CURSOR] = -17;
    write_reg(ADDR_LEVEL, 16'h0100);
    for (int k = 0; k < TAPS; k++)
      write_reg(ADDR_PRESET + k, 16'(first[k]));
    for (int k = 0; k < TAPS; k++)
      read_expect(ADDR_ACC + k, reset_value(ADDR_ACC + k));
    settle();

    // load alone
    load_next = 1'b1;
    tick(3);
    for (int k = 0; k < TAPS; k++)
      read_expect(ADDR_ACC + k, loaded_acc(first[k]));
    settle();

    // update alone
    valid_percent = 100;
    shift_level   = 4;
    enable_level  = 1'b1;
    tick(40);
    enable_level  = 1'b0;
    tick(12);
    moved = 1'b0;
    for (int k = 0; k < TAPS; k++) begin
      read_reg(ADDR_ACC + k);
      if (model.acc[k] != first[k] * 4096)
        moved = 1'b1;
    end
    settle();
    if (!moved || updates_seen == 0)
      fail("no update reached the accumulators");

    // load wins over an update at the same edge
    enable_level = 1'b1;
    tick(12);
    for (int k = 0; k < TAPS; k++) begin
      load_next = 1'b1;
      tick(1);
      read_expect(ADDR_ACC + k, loaded_acc(first[k]));
      tick(1);
    end
    settle();

    // preset written at the edge of a load, with and without updates
    taps = '{CURSOR, TAPS - 1};
    for (int round = 0; round < 2; round++) begin
      enable_level = (round == 1);
      tick(12);
      foreach (taps[i]) begin
        write_reg(ADDR_PRESET + taps[i], 16'(second[taps[i]]));
        load_next = 1'b1;
        tick(1);
        load_next = 1'b1;
        read_expect(ADDR_ACC + taps[i], loaded_acc(first[taps[i]]));
        tick(1);
        read_expect(ADDR_ACC + taps[i], loaded_acc(second[taps[i]]));
        read_expect(ADDR_PRESET + taps[i], 16'(second[taps[i]] & 'hff));
        settle();
        write_reg(ADDR_PRESET + taps[i], 16'(first[taps[i]]));
        load_next = 1'b1;
        settle();
      end
    end

    // a preset write alone leaves the accumulators
    enable_level  = 1'b0;
    valid_percent = 0;
    tick(12);
    foreach (acc_saved[k])
      acc_saved[k] = 20'(model.acc[k]);
    for (int k = 0; k < TAPS; k++)
      write_reg(ADDR_PRESET + k, 16'(second[k]));
    for (int k = 0; k < TAPS; k++)
      read_expect(ADDR_ACC + k, acc_saved[k][19:4]);
    settle();

    // reset wins over a load and an update at the same edge
    valid_percent = 100;
    enable_level  = 1'b1;
    tick(12);
    rst_level = 1'b0;
    load_next = 1'b1;
    tick(1);
    enable_level  = 1'b0;
    valid_percent = 0;
    release_reset();
    read_expect(ADDR_ACC + CURSOR, 16'h4000);
    settle();
    tick(12);
    read_defaults();
    settle();

    if (loads_seen < TAPS + 6)
      fail($sformatf("only %0d loads reached the accumulators", loads_seen));
  endtask

  // Resets land at random points while samples flow, adaptation runs and
  // accesses arrive every other cycle or so.
  task automatic run_reset_traffic();
    longint resets_before;

    reset_tile();
    write_reg(ADDR_LEVEL, 16'h0080);
    write_reg(ADDR_ERR_THRESH, 16'd40);
    for (int k = 0; k < TAPS; k++)
      write_reg(ADDR_PRESET + k, 16'((k == CURSOR) ? 4 : int'($urandom_range(4)) - 2));
    settle();
    load_next = 1'b1;
    tick(2);

    valid_percent  = 90;
    access_percent = 50;
    adapt_random   = 1'b1;
    enable_level   = 1'b1;
    shift_level    = 3;
    for (int i = 0; i < 24; i++) begin
      tick($urandom_range(60, 20));

      // reset in mid-traffic
      resets_before = reset_edges;
      assert_reset($urandom_range(5, 1));
      release_reset();

      // Access at the first cycle out of reset. The level and threshold
      // writes execute before the first filled word is captured, so the
      // model's earlier use of them does not matter.
      case (i % 4)
        0: begin
          write_reg(ADDR_LEVEL, 16'h0080);
          write_reg(ADDR_ERR_THRESH, 16'd40);
        end
        1:       read_expect(ADDR_ACC + CURSOR, 16'h4000);
        2:       read_reg(ADDR_STATUS);
        default: read_expect(ADDR_LEVEL, 16'h0600);
      endcase
      tick(2);
      if (reset_edges == resets_before)
        fail("no reset edge seen");
    end

    adapt_random   = 1'b0;
    access_percent = 0;
    valid_percent  = 0;
    enable_level   = 1'b0;
    settle(12);
  endtask

  // Decisions and errors against the model, with valid gaps, a changed
  // level and threshold, and adaptation from random presets.
  task automatic run_samples();
    reset_tile();

    valid_percent = 100;
    tick(300);
    valid_percent = 60;
    tick(300);

    valid_percent = 0;
    tick(8);
    write_reg(ADDR_LEVEL, 16'h0040);
    write_reg(ADDR_ERR_THRESH, 16'd20);
    for (int k = 0; k < TAPS; k++)
      write_reg(ADDR_PRESET + k, 16'((k == CURSOR) ? 2 : int'($urandom_range(2)) - 1));
    settle();
    load_next = 1'b1;
    tick(2);

    valid_percent = 85;
    tick(300);

    access_percent = 20;
    enable_level   = 1'b1;
    shift_level    = 2;
    tick(400);
    shift_level    = 12;
    tick(200);

    access_percent = 0;
    valid_percent  = 0;
    enable_level   = 1'b0;
    settle(12);
    for (int k = 0; k < TAPS; k++)
      read_reg(ADDR_ACC + k);
    settle();
  endtask

  // LEVEL and ERR_THRESH written while words flow: each alone, in pairs on
  // consecutive cycles, so that a value acts on one word only, and across
  // valid gaps.
  task automatic run_write_timing();
    reset_tile();
    own_errors    = 1'b1;
    near_level    = 1'b1;
    valid_percent = 100;
    tick(8);

    // each register alone
    for (int i = 0; i < 10; i++) begin
      write_reg(ADDR_LEVEL, random_level());
      tick($urandom_range(12, 6));
    end
    for (int i = 0; i < 10; i++) begin
      write_reg(ADDR_ERR_THRESH, 16'($urandom));
      tick($urandom_range(12, 6));
    end

    // pairs on consecutive cycles
    for (int i = 0; i < 6; i++) begin
      write_reg(ADDR_LEVEL, random_level());
      write_reg(ADDR_LEVEL, random_level());
      tick(8);
      write_reg(ADDR_ERR_THRESH, 16'($urandom));
      write_reg(ADDR_ERR_THRESH, 16'($urandom));
      tick(8);
      write_reg(ADDR_LEVEL, random_level());
      write_reg(ADDR_ERR_THRESH, 16'($urandom));
      tick(8);
      write_reg(ADDR_ERR_THRESH, 16'($urandom));
      write_reg(ADDR_LEVEL, random_level());
      tick(8);
    end

    // valid gaps, with read-back
    valid_percent = 50;
    for (int i = 0; i < 10; i++) begin
      write_reg(ADDR_LEVEL, random_level());
      read_reg(ADDR_LEVEL);
      tick($urandom_range(10, 1));
      write_reg(ADDR_ERR_THRESH, 16'($urandom));
      read_reg(ADDR_ERR_THRESH);
      tick($urandom_range(10, 1));
    end

    valid_percent = 0;
    settle(8);

    $display("%s: %0d error words judged, %0d/%0d told apart from LEVEL one edge early/late, %0d/%0d from ERR_THRESH",
             test_name, judged_words, told_apart[0], told_apart[1], told_apart[2], told_apart[3]);
    if (judged_words < 300)
      fail($sformatf("only %0d error words judged", judged_words));
    if (loads_seen != 0 || updates_seen != 0)
      fail("the coefficients moved, so the error words judged here are not the tile's");
    foreach (told_apart[i])
      if (told_apart[i] < 10)
        fail($sformatf("only %0d words tell the right edge from %s", told_apart[i], shifted_timing(i)));
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  initial begin
    model          = new();
    errors         = 0;
    cycle          = 0;
    cycle_limit    = 6000;
    reset_reg      = 1'b1;
    reset_sampled  = 1'b0;
    judging        = 1'b0;
    reset_edges    = 0;
    pending_valid  = 1'b0;
    reads_done     = 0;
    writes_done    = 0;
    access_percent = 0;
    valid_percent  = 0;
    enable_level   = 1'b0;
    shift_level    = 0;
    load_next      = 1'b0;
    adapt_random   = 1'b0;
    decisions_seen = 0;
    errors_seen    = 0;
    loads_seen     = 0;
    updates_seen   = 0;
    word_held      = 1'b0;
    words_entered  = 0;
    own_errors     = 1'b0;
    near_level     = 1'b0;
    sample_history = '{default: 0};
    filled_words   = 0;
    flight_ok      = '{default: 1'b0};
    flight_y       = '{default: '{default: 0}};
    level_after    = '{default: 'h0600};
    thresh_after   = '{default: 64};
    judged_words   = 0;
    told_apart     = '{default: 0};

    // inputs, with reset asserted from the start
    rst_level    = 1'b0;
    rst_n        = 1'b0;
    adc_valid    = 1'b0;
    adc_data     = '0;
    csr_valid    = 1'b0;
    csr_write    = 1'b0;
    csr_addr     = '0;
    csr_wdata    = '0;
    adapt_enable = 1'b0;
    adapt_load   = 1'b0;
    adapt_shift  = '0;
    scan_en      = 1'b0;
    scan_in      = '0;
    driven       = '{write: 1'b0, addr: 0, data: 16'h0, check: 1'b0, wanted: 16'h0};
    pending      = driven;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";

    tick(2);
    case (test_name)
      "registers":     run_registers();
      "adaptation":    run_adaptation();
      "reset_traffic": run_reset_traffic();
      "samples":       run_samples();
      "write_timing":  run_write_timing();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    if (!judging)
      fail("no reset edge was seen");
    $display("%s: %0d cycles, %0d reads, %0d writes, %0d decision words, %0d error words, %0d loads, %0d updates",
             test_name, cycle, reads_done, writes_done, decisions_seen, errors_seen, loads_seen, updates_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
