// ----------------------------------------------------------------------
// copy_reset_tb.sv: the tile's coefficient copies from a power-up state
// ----------------------------------------------------------------------

// Each tap's copy gate opens while its coefficient differs from phase 0's
// copy, and reset must open it too. Flops power up in any state, so this
// bench starts every tap with phase 0's copy equal to the coefficient that
// its accumulator gives before reset, 0, and the other phases different.
// Only the reset term of the gate can then load the copies, and after
// reset each must hold the tap's default coefficient. The start state is
// set by force and release, so that the run has no unknown value that an
// edge of the simulator's four states could stand in for the reset term.

`default_nettype none

module copy_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ffe_pkg::*;

  localparam real PERIOD      = 0.800;
  localparam int  RESET_EDGES = 4;
  localparam int  AFTER_EDGES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   failures = 0;
  logic checking = 1'b0;
  logic [TAPS-1:0] tap_ok = '0;

  logic [PHASES-1:0]        dec_data;
  logic                     dec_valid;
  logic [ERR_ABS_BITS-1:0]  err_abs;
  logic [PHASES-1:0]        err_over;
  logic                     err_valid;
  logic [CSR_DATA_BITS-1:0] csr_rdata;
  logic                     csr_rvalid;
  logic [1:0]               scan_out;

  ffe_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_data     ('0),
    .adc_valid    (1'b0),
    .dec_data     (dec_data),
    .dec_valid    (dec_valid),
    .err_abs      (err_abs),
    .err_over     (err_over),
    .err_valid    (err_valid),
    .csr_valid    (1'b0),
    .csr_write    (1'b0),
    .csr_addr     ('0),
    .csr_wdata    ('0),
    .csr_rdata    (csr_rdata),
    .csr_rvalid   (csr_rvalid),
    .adapt_enable (1'b0),
    .adapt_load   (1'b0),
    .adapt_shift  ('0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // The power-up state, taken over by the design's own flops once released
  function automatic coef_t start_copy(input int phase);
    return (phase == 0) ? coef_t'(0) : coef_t'(8'h5a + phase);
  endfunction

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    coef_t [PHASES-1:0] start;
    coef_t [PHASES-1:0] expected;

    for (genvar p = 0; p < PHASES; p++) begin : g_phase
      assign start[p]    = start_copy(p);
      assign expected[p] = default_coef(k);
    end

    initial begin
      #0;
      force dut.g_tap[k].u_accum.acc = '0;
      force dut.u_products.g_tap[k].coef_copy = start;
      #(PERIOD / 8);
      release dut.g_tap[k].u_accum.acc;
      release dut.u_products.g_tap[k].coef_copy;
    end

    // The start state must have taken, or the run proves nothing.
    initial begin
      #(PERIOD / 4);
      if (dut.u_products.g_tap[k].coef_copy !== start) begin
        $display("copy_reset_tb: FAIL tap %0d started at %h, %h set", k,
                 dut.u_products.g_tap[k].coef_copy, start);
        failures++;
      end
    end

    // After reset each tap's copies hold its default coefficient.
    initial begin
      wait (checking);
      tap_ok[k] = (dut.u_products.g_tap[k].coef_copy === expected);
      if (!tap_ok[k]) begin
        $display("copy_reset_tb: FAIL tap %0d copies are %h after reset, %h expected", k,
                 dut.u_products.g_tap[k].coef_copy, expected);
      end
    end
  end

  // reset takes the inverted rst_n one edge late, and is forced to 1 until
  // the first edge so that the gates see no unknown enable.
  initial begin
    #0;
    force dut.reset = 1'b1;
    #(PERIOD / 8);
    release dut.reset;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (AFTER_EDGES) @(posedge clk);
    #(PERIOD / 4);
    checking = 1'b1;
    #(PERIOD / 8);
    failures += TAPS - $countones(tap_ok);
    if (failures == 0) $display("copy_reset_tb: %0d taps hold their default copies after reset", TAPS);
    if (failures != 0) $fatal(1, "copy_reset_tb: FAIL, %0d failures", failures);
    $display("copy_reset_tb: PASS");
    $finish;
  end

  initial begin
    #(100 * PERIOD);
    $fatal(1, "copy_reset_tb: FAIL, time-out");
  end

endmodule

`default_nettype wire
