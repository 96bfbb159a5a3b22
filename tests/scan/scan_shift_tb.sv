// ----------------------------------------------------------------------
// scan_shift_tb.sv: shift a pattern through every scan chain
// ----------------------------------------------------------------------

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam real PERIOD       = 10.0;
  localparam int  PATTERN_BITS = 256;

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    end
    return length;
  endfunction

  localparam int CYCLES = longest() + PATTERN_BITS;

  logic                shift_clk;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

`ifdef SCAN_TOP

  // Shift mode of the array: scan_clk through the clock mux, clk
  // stopped, and rst_n held low so that the synchronizer stays known.
  ffe_array dut (
    .clk          (1'b0),
    .rst_n        (1'b0),
    .adc_data_0   (24'b0),
    .adc_valid_0  (1'b0),
    .adc_data_1   (24'b0),
    .adc_valid_1  (1'b0),
    .adc_data_2   (24'b0),
    .adc_valid_2  (1'b0),
    .adc_data_3   (24'b0),
    .adc_valid_3  (1'b0),
    .adc_data_4   (24'b0),
    .adc_valid_4  (1'b0),
    .adc_data_5   (24'b0),
    .adc_valid_5  (1'b0),
    .adc_data_6   (24'b0),
    .adc_valid_6  (1'b0),
    .adc_data_7   (24'b0),
    .adc_valid_7  (1'b0),
    .pcs_data     (),
    .pcs_valid    (),
    .cfg_rx_data  (16'b0),
    .cfg_rx_first (1'b0),
    .cfg_rx_last  (1'b0),
    .cfg_rx_valid (1'b0),
    .cfg_rx_ready (),
    .cfg_tx_data  (),
    .cfg_tx_first (),
    .cfg_tx_last  (),
    .cfg_tx_valid (),
    .cfg_tx_ready (1'b0),
    .scan_clk     (shift_clk),
    .test_mode    (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

`else

  // The tile has no test_mode, and clk is its shift clock.
  ffe_lane dut (
    .clk          (shift_clk),
    .rst_n        (1'b0),
    .adc_data     (24'b0),
    .adc_valid    (1'b0),
    .dec_data     (),
    .dec_valid    (),
    .err_abs      (),
    .err_over     (),
    .err_valid    (),
    .csr_valid    (1'b0),
    .csr_write    (1'b0),
    .csr_addr     (6'b0),
    .csr_wdata    (16'b0),
    .csr_rdata    (),
    .csr_rvalid   (),
    .adapt_enable (1'b0),
    .adapt_load   (1'b0),
    .adapt_shift  (4'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

`endif

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  // Bit t of a chain's pattern enters at rising edge t. After the edge
  // t + length - 1 it stands at scan_out, so the sample taken before edge
  // s shows the bit that entered length edges earlier.
  bit pattern [CHAINS][CYCLES];
  int failures [CHAINS];

  initial begin
    int unsigned seed;
    int          checked;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (pattern[chain, bit_index]) begin
      pattern[chain][bit_index] = 1'($urandom);
    end

    shift_clk = 1'b0;
    scan_en   = 1'b1;
    scan_in   = '0;
    #(PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
        if (cycle >= CHAIN_LENGTH[chain] && cycle < CHAIN_LENGTH[chain] + PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain])) begin
            if (failures[chain] < 3) begin
              $display("scan_shift_tb: FAIL chain %0d, edge %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain],
                       pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain]);
            end
            failures[chain]++;
          end
        end
      end
      #(PERIOD / 2.0) shift_clk = 1'b1;
      #(PERIOD / 2.0) shift_clk = 1'b0;
    end

    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (failures[chain] == 0) begin
        checked++;
        $display("scan_shift_tb: chain %0d passes, %0d flops, %s", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTED[chain] ? "inverted" : "same polarity");
      end else begin
        $display("scan_shift_tb: FAIL chain %0d, %0d of %0d bits wrong", chain, failures[chain], PATTERN_BITS);
      end
    end
    if (checked == CHAINS) begin
      $display("scan_shift_tb: PASS");
      $finish;
    end
    $fatal(1, "scan_shift_tb: FAIL, %0d of %0d chains wrong", CHAINS - checked, CHAINS);
  end

endmodule
