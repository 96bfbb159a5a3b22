// ----------------------------------------------------------------------
// scan_capture_tb.sv: scan capture against a functional clock edge
// ----------------------------------------------------------------------

module scan_capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam real PERIOD     = 10.0;
  localparam int  SEED_TRIES = 16;
  localparam int  SHOWN      = 5;

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    end
    return length;
  endfunction

  function automatic int total();
    int flops = 0;
    foreach (CHAIN_LENGTH[chain]) flops += CHAIN_LENGTH[chain];
    return flops;
  endfunction

  localparam int LONGEST = longest();
  localparam int FLOPS   = total();

  typedef enum int {NO_CAPTURE, SCAN_CLOCK, CORE_CLOCK} capture_t;

  logic              clk;
  logic              scan_clk;
  logic              test_mode;
  logic              scan_en;
  logic [23:0]       adc_data [8];
  logic [7:0]        adc_valid;
  logic [15:0]       cfg_rx_data;
  logic              cfg_rx_first;
  logic              cfg_rx_last;
  logic              cfg_rx_valid;
  logic              cfg_tx_ready;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  // rst_n stays asserted in every pass, as in shift. The two reset_sync
  // flops are off the chains and reset from the port alone, so they hold 0
  // whichever clock pulses, and the reset registers after them capture the
  // same asserted reset in both runs. No scan flop has an asynchronous
  // reset or set, so a loaded value changes no flop between edges.
  ffe_array dut (
    .clk          (clk),
    .rst_n        (1'b0),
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
    .pcs_data     (),
    .pcs_valid    (),
    .cfg_rx_data  (cfg_rx_data),
    .cfg_rx_first (cfg_rx_first),
    .cfg_rx_last  (cfg_rx_last),
    .cfg_rx_valid (cfg_rx_valid),
    .cfg_rx_ready (),
    .cfg_tx_data  (),
    .cfg_tx_first (),
    .cfg_tx_last  (),
    .cfg_tx_valid (),
    .cfg_tx_ready (cfg_tx_ready),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

`ifdef TIED_FLOP
  `include "tied_flop.svh"
`endif

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  bit   pattern  [CHAINS][LONGEST];
  logic unloaded [3][CHAINS][LONGEST];

  task automatic draw(int unsigned seed);
    void'($urandom(seed));
    foreach (pattern[chain, bit_index]) begin
      pattern[chain][bit_index] = 1'($urandom);
    end
    for (int lane = 0; lane < 8; lane++) begin
      adc_data[lane] = 24'($urandom);
    end
    adc_valid    = 8'($urandom);
    cfg_rx_data  = 16'($urandom);
    cfg_rx_first = 1'($urandom);
    cfg_rx_last  = 1'($urandom);
    cfg_rx_valid = 1'($urandom);
    cfg_tx_ready = 1'($urandom);
  endtask

  task automatic shift_edge();
    #(PERIOD / 2.0) scan_clk = 1'b1;
    #(PERIOD / 2.0) scan_clk = 1'b0;
  endtask

  // Chains shorter than the longest keep the last bits of their pattern.
  task automatic load();
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      shift_edge();
    end
  endtask

  // Bit k of an unload is the flop k places before the chain's output.
  task automatic unload(capture_t kind);
    scan_in = '0;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      #(PERIOD / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < CHAIN_LENGTH[chain]) unloaded[kind][chain][cycle] = scan_out[chain];
      end
      #(PERIOD / 2.0) scan_clk = 1'b1;
      #(PERIOD / 2.0) scan_clk = 1'b0;
    end
  endtask

  // Both clocks are low whenever scan_en or test_mode changes.
  task automatic capture(capture_t kind);
    #(PERIOD / 2.0) scan_en = 1'b0;
    if (kind == CORE_CLOCK) test_mode = 1'b0;
    #(PERIOD / 2.0);
`ifdef TIED_FLOP
    if (kind != NO_CAPTURE) begin
      $display("scan_capture_tb: %s before the %s capture: D %b, SI %b", TIED_FLOP,
               kind == SCAN_CLOCK ? "scan_clk" : "clk", tied_flop_d, tied_flop_si);
    end
`endif
    case (kind)
      SCAN_CLOCK: begin
        scan_clk = 1'b1;
        #(PERIOD / 2.0) scan_clk = 1'b0;
      end
      CORE_CLOCK: begin
        clk = 1'b1;
        #(PERIOD / 2.0) clk = 1'b0;
      end
      default: #(PERIOD / 2.0);
    endcase
    #(PERIOD / 2.0) test_mode = 1'b1;
    scan_en = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Seeds
  // ----------------------------------------------------------------------

`ifdef TIED_FLOP
  // A wrong scan enable shows only where D and SI differ, so the first
  // seed that makes them differ at the tied flop is taken.
  task automatic pick_seed(inout int unsigned seed);
    for (int try = 0; try < SEED_TRIES; try++) begin
      draw(seed + try);
      load();
      #(PERIOD);
      if (!$isunknown({tied_flop_d, tied_flop_si}) && tied_flop_d != tied_flop_si) begin
        seed += try;
        return;
      end
      $display("scan_capture_tb: seed %0d leaves D %b and SI %b of %s alike", seed + try,
               tied_flop_d, tied_flop_si, TIED_FLOP);
    end
    $fatal(1, "scan_capture_tb: no seed of %0d from %0d sets D and SI of %s apart",
           SEED_TRIES, seed, TIED_FLOP);
  endtask
`endif

  initial begin
    int unsigned seed;
    int          changed;
    int          differ;
    int          unknown;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    clk       = 1'b0;
    scan_clk  = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    #(PERIOD);

`ifdef TIED_FLOP
    pick_seed(seed);
`endif
    draw(seed);

    // The pass without a capture gives the loaded values, through the same
    // inversions, for the share of flops that the capture changed.
    foreach (unloaded[kind]) begin
      load();
      capture(capture_t'(kind));
      unload(capture_t'(kind));
    end

    // Compare
    changed = 0;
    differ  = 0;
    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < CHAIN_LENGTH[chain]; index++) begin
        logic scan_value;
        logic core_value;
        string where;
        scan_value = unloaded[SCAN_CLOCK][chain][index];
        core_value = unloaded[CORE_CLOCK][chain][index];
        where = $sformatf("chain %0d, bit %0d", chain, index);
`ifdef TIED_FLOP
        if (chain == TIED_CHAIN && index == TIED_BIT) where = {where, " (the tied flop)"};
`endif
        if ($isunknown({scan_value, core_value, unloaded[NO_CAPTURE][chain][index]})) begin
          if (unknown < SHOWN) begin
            $display("scan_capture_tb: FAIL seed %0d, %s: unknown, scan_clk run %b, clk run %b, no capture %b",
                     seed, where, scan_value, core_value, unloaded[NO_CAPTURE][chain][index]);
          end
          unknown++;
        end else if (scan_value != core_value) begin
          if (differ < SHOWN) begin
            $display("scan_capture_tb: FAIL seed %0d, %s: scan_clk run %b, clk run %b",
                     seed, where, scan_value, core_value);
          end
          differ++;
        end
        if (scan_value !== unloaded[NO_CAPTURE][chain][index]) changed++;
      end
    end

    $display("scan_capture_tb: seed %0d, %0d flops, %0d changed (%0.1f%%), %0d differ, %0d unknown",
             seed, FLOPS, changed, 100.0 * changed / FLOPS, differ, unknown);
    if (changed > 0 && differ == 0 && unknown == 0) begin
      $display("scan_capture_tb: PASS");
      $finish;
    end
    if (changed == 0) begin
      $display("scan_capture_tb: FAIL seed %0d, no flop changed at capture", seed);
    end else begin
      $display("scan_capture_tb: FAIL seed %0d, %0d of %0d flops differ, %0d unknown", seed, differ, FLOPS, unknown);
    end
    $fatal(1, "scan_capture_tb: seed %0d failed", seed);
  end

endmodule
