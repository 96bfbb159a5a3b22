// ----------------------------------------------------------------------
// stats_wrap_tb.sv: statistics counter wrap and saturation
// ----------------------------------------------------------------------

module stats_wrap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 0.800;

  localparam int FIELD_WORDS_LO  = 0;
  localparam int FIELD_WORDS_HI  = 1;
  localparam int FIELD_ERRSUM_LO = 2;
  localparam int FIELD_ERRSUM_HI = 3;
  localparam int FIELD_OVER      = 4;

  logic        clk;
  logic        reset;
  logic        scan_en;
  logic        stats_enable;
  logic [9:0]  error_abs;
  logic [3:0]  error_over;
  logic        error_valid;
  logic        access_valid;
  logic        access_write;
  logic [2:0]  access_field;
  logic [15:0] read_data;
  logic        read_valid;

  err_stats dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .stats_enable (stats_enable),
    .error_abs    (error_abs),
    .error_over   (error_over),
    .error_valid  (error_valid),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_field (access_field),
    .read_data    (read_data),
    .read_valid   (read_valid)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // ----------------------------------------------------------------------
  // Failures
  // ----------------------------------------------------------------------

  int failures;

  function automatic void fail(string reason);
    failures++;
    $display("stats_wrap_tb: FAIL %s", reason);
  endfunction

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  // Inputs change between edges, and each task returns at the falling
  // edge after the rising edge that took its inputs.
  task automatic idle();
    error_valid  = 1'b0;
    error_abs    = '0;
    error_over   = '0;
    access_valid = 1'b0;
    access_write = 1'b0;
    access_field = '0;
  endtask

  task automatic error_word(int magnitude, logic [3:0] over);
    error_valid = 1'b1;
    error_abs   = 10'(magnitude);
    error_over  = over;
    @(negedge clk);
    idle();
  endtask

  task automatic clear_with_word(int magnitude, logic [3:0] over);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_field = 3'(FIELD_WORDS_LO);
    error_valid  = 1'b1;
    error_abs    = 10'(magnitude);
    error_over   = over;
    @(negedge clk);
    idle();
  endtask

  task automatic read_field(string what, int field, logic [15:0] expected, bit with_word = 1'b0);
    access_valid = 1'b1;
    access_write = 1'b0;
    access_field = 3'(field);
    if (with_word) begin
      error_valid = 1'b1;
      error_abs   = 10'd1;
      error_over  = 4'b0000;
    end
    @(negedge clk);
    idle();
    if (read_valid !== 1'b1) begin
      fail($sformatf("%s: read_valid %b after the read of field %0d", what, read_valid, field));
    end else if (read_data !== expected) begin
      fail($sformatf("%s: field %0d read %h, expected %h", what, field, read_data, expected));
    end
  endtask

  // A read of field 0 takes the snapshot that fields 1 to 4 return.
  task automatic read_counts(string what, logic [31:0] words, logic [31:0] error_sum, logic [15:0] over);
    read_field(what, FIELD_WORDS_LO, words[15:0]);
    read_field(what, FIELD_WORDS_HI, words[31:16]);
    read_field(what, FIELD_ERRSUM_LO, error_sum[15:0]);
    read_field(what, FIELD_ERRSUM_HI, error_sum[31:16]);
    read_field(what, FIELD_OVER, over);
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    failures     = 0;
    reset        = 1'b1;
    scan_en      = 1'b0;
    stats_enable = 1'b1;
    idle();
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    read_counts("after reset", 32'd0, 32'd0, 16'd0);

    // Live counters placed just below their limits. A force and release
    // deposits the values, because the counters are written by an
    // always_ff, which allows no second writer.
    force dut.words      = 32'hFFFF_FFFD;
    force dut.error_sum  = 32'hFFFF_FF9C;
    force dut.over_count = 16'd65530;
    #(PERIOD / 8.0);
    release dut.words;
    release dut.error_sum;
    release dut.over_count;

    error_word(40, 4'b0011);
    error_word(30, 4'b0001);
    read_counts("below the wrap", 32'hFFFF_FFFF, 32'hFFFF_FFE2, 16'd65533);

    // Word count and sum wrap, crossings stop at 65535
    error_word(50, 4'b0111);
    read_counts("at the wrap", 32'd0, 32'h0000_0014, 16'd65535);
    error_word(1023, 4'b1111);
    error_word(5, 4'b0000);
    read_counts("after the wrap", 32'd2, 32'h0000_0418, 16'd65535);

    // The word at the snapshot edge counts only in the live counters.
    read_field("snapshot with a word", FIELD_WORDS_LO, 16'd2, 1'b1);
    read_field("snapshot with a word", FIELD_WORDS_HI, 16'd0);
    read_field("snapshot with a word", FIELD_ERRSUM_LO, 16'h0418);
    read_counts("word after a snapshot", 32'd3, 32'h0000_0419, 16'd65535);

    // A clear wins over the word at its edge.
    clear_with_word(9, 4'b1111);
    read_counts("clear with a word", 32'd0, 32'd0, 16'd0);
    error_word(9, 4'b1000);
    read_counts("word after a clear", 32'd1, 32'd9, 16'd1);

    repeat (2) @(posedge clk);
    if (failures == 0) begin
      $display("stats_wrap_tb: PASS");
      $finish;
    end
    $display("stats_wrap_tb: FAIL %0d failures", failures);
    $fatal(1);
  end

  // Watchdog
  initial begin
    #(PERIOD * 1000);
    $display("stats_wrap_tb: FAIL time-out");
    $fatal(1);
  end

endmodule
