// ----------------------------------------------------------------------
// reset_x_tb.sv: four-state reset release of the array
// ----------------------------------------------------------------------

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD       = 0.800;
  localparam int  RESET_EDGES  = 8;
  localparam int  QUIET_EDGES  = 40;
  localparam int  FROZEN_LANE  = 5;
  localparam int  CURSOR       = 1;
  localparam int  TAPS         = 12;
  localparam int  REPLY_LIMIT  = 200;

  // METAL_REV holds no flops and reads its release value through reset
  localparam logic [15:0] METAL_REV = 16'h0600;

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
  // Clock and idle inputs
  // ----------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // Every flop and latch of the design starts at X. Only the ports are
  // driven from time 0.
  initial begin
    rst_n        = 1'b0;
    adc_valid    = '0;
    cfg_rx_data  = '0;
    cfg_rx_first = 1'b0;
    cfg_rx_last  = 1'b0;
    cfg_rx_valid = 1'b0;
    cfg_tx_ready = 1'b1;
    scan_clk     = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    for (int lane = 0; lane < 8; lane++) begin
      adc_data[lane] = '0;
    end
  end

  // ----------------------------------------------------------------------
  // Failures
  // ----------------------------------------------------------------------

  int failures;
  int edge_count;

  function automatic void fail(string reason);
    string at;
    failures++;
    at = (rst_n === 1'b1) ? $sformatf("E%0d", edge_count) : $sformatf("reset edge %0d", edge_count);
    $display("reset_x_tb: FAIL at %s: %s", at, reason);
    if (failures >= 20) begin
      $fatal(1, "reset_x_tb: FAIL, too many failures");
    end
  endfunction

  // ----------------------------------------------------------------------
  // Output monitor
  // ----------------------------------------------------------------------

  // Outputs are sampled between edges, where each is a settled flop
  // output. edge_count is 0 at the release, so the sample taken after E4
  // sees edge_count 4.
  bit monitor_on;

  always @(posedge clk) begin
    edge_count++;
  end

  always @(negedge clk) begin
    if (monitor_on) begin
      if ($isunknown({cfg_rx_ready, cfg_tx_valid, cfg_tx_first, cfg_tx_last, pcs_valid})) begin
        fail($sformatf("unknown control output: cfg_rx_ready %b cfg_tx_valid %b cfg_tx_first %b cfg_tx_last %b pcs_valid %b",
                       cfg_rx_ready, cfg_tx_valid, cfg_tx_first, cfg_tx_last, pcs_valid));
      end
      if ($isunknown({cfg_tx_data, pcs_data})) begin
        fail($sformatf("unknown data output: cfg_tx_data %h pcs_data %h", cfg_tx_data, pcs_data));
      end
      if (cfg_tx_valid === 1'b0 && {cfg_tx_data, cfg_tx_first, cfg_tx_last} !== '0) begin
        fail($sformatf("response word %h first %b last %b while cfg_tx_valid is 0",
                       cfg_tx_data, cfg_tx_first, cfg_tx_last));
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (pcs_valid[lane] !== 1'b0) begin
          fail($sformatf("pcs_valid[%0d] is %b with no samples sent", lane, pcs_valid[lane]));
        end else if (pcs_data[4*lane +: 4] !== 4'b0) begin
          fail($sformatf("pcs_data of lane %0d is %b while its valid is 0", lane, pcs_data[4*lane +: 4]));
        end
      end
      if (rst_n !== 1'b1 || edge_count <= 3) begin
        if (cfg_rx_ready !== 1'b0 || cfg_tx_valid !== 1'b0) begin
          fail($sformatf("cfg_rx_ready %b cfg_tx_valid %b in reset or before E4", cfg_rx_ready, cfg_tx_valid));
        end
      end else if (edge_count <= QUIET_EDGES) begin
        if (cfg_rx_ready !== 1'b1 || cfg_tx_valid !== 1'b0) begin
          fail($sformatf("cfg_rx_ready %b cfg_tx_valid %b after E4 with no requests", cfg_rx_ready, cfg_tx_valid));
        end
      end
    end
  end

  // The top logic is in reset from the second edge after an assertion,
  // and the outputs are checked from then on. The release falls between
  // edges, so the next edge is E1.
  task automatic reset_array();
    @(negedge clk);
    monitor_on = 1'b0;
    rst_n      = 1'b0;
    edge_count = 0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    monitor_on = 1'b1;
    repeat (RESET_EDGES - 2) @(posedge clk);
    @(negedge clk);
    rst_n      = 1'b1;
    edge_count = 0;
    repeat (QUIET_EDGES) @(posedge clk);
  endtask

  // ----------------------------------------------------------------------
  // Configuration stream
  // ----------------------------------------------------------------------

  function automatic logic [15:0] header(bit write, int target, int addr, int count);
    return {write, 4'(target), 6'(addr), 2'b00, 3'(count - 1)};
  endfunction

  // cfg_rx_ready is decoded from registers alone, so its value between
  // edges tells whether the next edge takes the word.
  task automatic send_word(logic [15:0] data, bit first, bit last);
    @(negedge clk);
    cfg_rx_data  = data;
    cfg_rx_first = first;
    cfg_rx_last  = last;
    cfg_rx_valid = 1'b1;
    while (cfg_rx_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    cfg_rx_data  = '0;
    cfg_rx_first = 1'b0;
    cfg_rx_last  = 1'b0;
    cfg_rx_valid = 1'b0;
  endtask

  // cfg_tx_ready stays 1, so every cycle with cfg_tx_valid is one word.
  task automatic receive_word(string what, output logic [15:0] data, output logic first, output logic last);
    int waited = 0;
    @(negedge clk);
    while (cfg_tx_valid !== 1'b1) begin
      if (++waited > REPLY_LIMIT) begin
        fail($sformatf("%s: no response word after %0d cycles", what, REPLY_LIMIT));
        $fatal(1, "reset_x_tb: FAIL, response missing");
      end
      @(negedge clk);
    end
    data  = cfg_tx_data;
    first = cfg_tx_first;
    last  = cfg_tx_last;
  endtask

  task automatic check_status(string what, logic [15:0] request);
    logic [15:0] data;
    logic        first;
    logic        last;
    receive_word(what, data, first, last);
    if (first !== 1'b1 || data !== {4'd0, request[11:0]}) begin
      fail($sformatf("%s: status word %h first %b, expected %h first 1", what, data, first, {4'd0, request[11:0]}));
    end
    if (request[15] && last !== 1'b1) begin
      fail($sformatf("%s: write response not closed by its status word", what));
    end
  endtask

  task automatic write_regs(int target, int addr, logic [15:0] values [$]);
    logic [15:0] request;
    request = header(1'b1, target, addr, values.size());
    send_word(request, 1'b1, 1'b0);
    foreach (values[index]) begin
      send_word(values[index], 1'b0, index == values.size() - 1);
    end
    check_status($sformatf("write of target %0d at 0x%02h", target, addr), request);
  endtask

  task automatic read_regs(int target, int addr, logic [15:0] expected [$]);
    logic [15:0] request;
    logic [15:0] data;
    logic        first;
    logic        last;
    string       what;
    request = header(1'b0, target, addr, expected.size());
    what    = $sformatf("read of target %0d at 0x%02h", target, addr);
    send_word(request, 1'b1, 1'b1);
    check_status(what, request);
    foreach (expected[index]) begin
      receive_word(what, data, first, last);
      if ($isunknown(data)) begin
        fail($sformatf("%s: unknown read data %b at 0x%02h", what, data, addr + index));
      end else if (data !== expected[index]) begin
        fail($sformatf("%s: read %h at 0x%02h, expected %h", what, data, addr + index, expected[index]));
      end
      if (first !== 1'b0 || last !== (index == expected.size() - 1)) begin
        fail($sformatf("%s: word %0d has first %b last %b", what, index, first, last));
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Expected reset values
  // ----------------------------------------------------------------------

  function automatic logic [15:0] preset_reset(int tap);
    return (tap == CURSOR) ? 16'h0040 : 16'h0000;
  endfunction

  // ACC_k returns bits [19:4] of an accumulator that holds 64 x 2^12.
  function automatic logic [15:0] acc_reset(int tap);
    return (tap == CURSOR) ? 16'h4000 : 16'h0000;
  endfunction

  task automatic read_lane(int lane);
    logic [15:0] expected [$];

    expected = {};
    for (int tap = 0; tap < 8; tap++) expected.push_back(preset_reset(tap));
    read_regs(lane, 'h00, expected);
    expected = {};
    for (int tap = 8; tap < TAPS; tap++) expected.push_back(preset_reset(tap));
    read_regs(lane, 'h08, expected);

    read_regs(lane, 'h10, '{16'h0600, 16'd64});

    expected = {};
    for (int tap = 0; tap < 8; tap++) expected.push_back(acc_reset(tap));
    read_regs(lane, 'h20, expected);
    expected = {};
    for (int tap = 8; tap < TAPS; tap++) expected.push_back(acc_reset(tap));
    read_regs(lane, 'h28, expected);

    // STATUS after reset
    read_regs(lane, 'h30, '{16'(TAPS)});

    read_regs(9, 8 * lane, '{16'h0, 16'h0, 16'h0, 16'h0, 16'h0});
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  task automatic check_defaults(string phase);
    logic [15:0] states [$];

    $display("reset_x_tb: %s, %0d edges after release checked, reading defaults", phase, edge_count);
    read_regs(8, 'h00, '{16'hFFE0 + 16'(TAPS), 16'h00FF, 16'd1, 16'd0, 16'h0, METAL_REV, 16'h0, 16'h0});
    states = '{8{16'd0}};
    read_regs(8, 'h08, states);
    for (int lane = 0; lane < 8; lane++) begin
      read_lane(lane);
    end
  endtask

  function automatic logic [15:0] other_preset(int lane, int tap);
    return 16'(8 * lane + tap + 3);
  endfunction

  // Other values in every gated register, then every lane adapting on
  // its presets but the frozen one, which is started and stopped so that
  // its accumulators hold the presets and its gate stays closed.
  task automatic load_other_values();
    logic [15:0] top_values [$];
    logic [15:0] values [$];

    top_values = '{16'h000F, 16'd5, 16'd7, 16'h0155, 16'h0, 16'h0123, 16'h0765};
    write_regs(8, 'h01, top_values);
    top_values[4] = METAL_REV;
    read_regs(8, 'h01, top_values);

    for (int lane = 0; lane < 8; lane++) begin
      values = {};
      for (int tap = 0; tap < 8; tap++) values.push_back(other_preset(lane, tap));
      write_regs(lane, 'h00, values);
      values = {};
      for (int tap = 8; tap < TAPS; tap++) values.push_back(other_preset(lane, tap));
      write_regs(lane, 'h08, values);
      write_regs(lane, 'h10, '{16'h0123, 16'd17});
    end

    values = '{8{16'd1}};
    write_regs(8, 'h08, values);
    repeat (8) @(posedge clk);
    write_regs(8, 'h08 + FROZEN_LANE, '{16'd3});
    repeat (8) @(posedge clk);

    values = '{8{16'd2}};
    values[FROZEN_LANE] = 16'd0;
    read_regs(8, 'h08, values);

    values = {};
    for (int tap = 0; tap < 8; tap++) values.push_back(other_preset(FROZEN_LANE, tap) << 8);
    read_regs(FROZEN_LANE, 'h20, values);
    read_regs(FROZEN_LANE, 'h10, '{16'h0123, 16'd17});
  endtask

  // An unknown gate enable gives an X edge on the gated clock, which an
  // RTL register takes as a rising edge, so the power-up reset alone can
  // miss a gate that leaves reset out. The second reset is asserted with
  // other values in every gated register to show such a gate.
  initial begin
    failures   = 0;
    edge_count = 0;
    monitor_on = 1'b0;

    reset_array();
    check_defaults("power-up reset");

    load_other_values();
    reset_array();
    check_defaults("reset with other values held");

    repeat (8) @(posedge clk);
    if (failures == 0) begin
      $display("reset_x_tb: PASS");
      $finish;
    end
    $fatal(1, "reset_x_tb: FAIL, %0d failures", failures);
  end

  // Watchdog
  initial begin
    #(PERIOD * 20000);
    $fatal(1, "reset_x_tb: FAIL, time-out");
  end

endmodule
