// ----------------------------------------------------------------------
// change_monitor.sv: register change counts over a bench run
// ----------------------------------------------------------------------

// A bound value that names no signal of its module must not compile.
`default_nettype none

timeunit 1ns;
timeprecision 1ps;

// Every counter's instance name starts with power_, so that the owner
// printed is the module that the counter is bound into.
package power_names;

  function automatic string owner(string path);
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 6) == ".power_")
        return path.substr(0, i - 1);
    return path;
  endfunction

endpackage

// Counts the cycles out of reset on which any bit of a value changes.
module change_count
  import power_names::*;
#(
  parameter string GROUP = "",
  parameter int    BITS  = 1,
  parameter string SCOPE = "",
  parameter int    INDEX = -1
) (
  input logic            clk,
  input logic            reset,
  input logic [BITS-1:0] value
);

  logic [BITS-1:0] last;
  longint          changed = 0;
  longint          cycles  = 0;

  always_ff @(posedge clk) begin
    last <= value;
    if (!reset) begin
      cycles  <= cycles + 1;
      changed <= changed + longint'(value != last);
    end
  end

  function automatic string name();
    if (INDEX < 0)
      return GROUP;
    if (GROUP == "")
      return $sformatf("%s[%0d]", SCOPE, INDEX);
    return $sformatf("%s[%0d].%s", SCOPE, INDEX, GROUP);
  endfunction

  final $display("CHANGE %s %s %0d %0d %0d", owner($sformatf("%m")), name(), BITS, changed, cycles);

endmodule

// Counts the clock edges on which a clock gate's enable is high, against
// every edge of the run with reset included. Its line starts with ENABLE,
// so the change counts leave it out.
module enable_count
  import power_names::*;
#(
  parameter string NAME = ""
) (
  input logic clk,
  input logic enable
);

  longint high   = 0;
  longint cycles = 0;

  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
    high   <= high + longint'(enable);
  end

  final $display("ENABLE %s %s %0d %0d", owner($sformatf("%m")), NAME, high, cycles);

endmodule

// ----------------------------------------------------------------------
// Lane tile
// ----------------------------------------------------------------------

// Coefficients per tap and for any tap, each tap's copies, and the
// accumulators, which run on gated clocks and are counted here on the
// lane's clock.
module lane_changes
  import ffe_pkg::*;
(
  input logic clk,
  input logic reset
);

  for (genvar k = 0; k < TAPS; k++) begin : g_watch
    change_count #("", COEF_BITS, "coef", k) power_coef (.clk, .reset, .value(ffe_lane.coef[k]));
    change_count #("u_accum.acc", ACC_BITS, "g_tap", k) power_acc (.clk, .reset, .value(ffe_lane.acc[k]));
    change_count #("coef_copy", PHASES * COEF_BITS, "u_products.g_tap", k) power_copy
      (.clk, .reset, .value(ffe_lane.u_products.g_tap[k].coef_copy));
  end

  change_count #("coef", TAPS * COEF_BITS) power_coef (.clk, .reset, .value(ffe_lane.coef));

endmodule

bind ffe_lane lane_changes power_lane (.clk, .reset);
bind ffe_lane change_count #("reset", 1) power_reset (.clk, .reset, .value(reset));
bind ffe_lane change_count #("enable_in", 1) power_enable_in (.clk, .reset, .value(enable_in));
bind ffe_lane change_count #("load_in", 1) power_load_in (.clk, .reset, .value(load_in));
bind ffe_lane change_count #("shift_in", $bits(shift_in)) power_shift_in (.clk, .reset, .value(shift_in));
bind ffe_lane change_count #("pair_valid", 1) power_pair_valid (.clk, .reset, .value(pair_valid));
bind ffe_lane change_count #("sum_valid", 1) power_sum_valid (.clk, .reset, .value(sum_valid));
bind ffe_lane change_count #("dec_valid", 1) power_dec_valid (.clk, .reset, .value(dec_valid));
bind ffe_lane change_count #("err_abs", $bits(err_abs)) power_err_abs (.clk, .reset, .value(err_abs));
bind ffe_lane change_count #("err_valid", 1) power_err_valid (.clk, .reset, .value(err_valid));

bind ffe_sample_line change_count #("word", $bits(word)) power_word (.clk, .reset, .value(word));
bind ffe_sample_line change_count #("word_valid", 1) power_word_valid (.clk, .reset, .value(word_valid));
bind ffe_sample_line change_count #("history", $bits(history)) power_history (.clk, .reset, .value(history));
bind ffe_sample_line change_count #("fill_count", $bits(fill_count)) power_fill_count (.clk, .reset, .value(fill_count));
bind ffe_sample_line change_count #("window_sign", $bits(window_sign)) power_window_sign (.clk, .reset, .value(window_sign));

bind ffe_products change_count #("product", $bits(product)) power_product (.clk, .reset, .value(product));
bind ffe_products change_count #("product_valid", 1) power_product_valid (.clk, .reset, .value(product_valid));

bind ffe_adder_tree change_count #("low_sum", $bits(low_sum)) power_low_sum (.clk(ffe_lane.clk), .reset, .value(low_sum));
bind ffe_adder_tree change_count #("high_sum", $bits(high_sum)) power_high_sum (.clk(ffe_lane.clk), .reset, .value(high_sum));
bind ffe_adder_tree change_count #("sum", $bits(sum)) power_sum (.clk(ffe_lane.clk), .reset, .value(sum));

bind ffe_slicer change_count #("decision", 1) power_decision (.clk, .reset, .value(decision));
bind ffe_slicer change_count #("error", $bits(error)) power_error (.clk, .reset, .value(error));
bind ffe_slicer change_count #("over", 1) power_over (.clk, .reset, .value(over));

bind ffe_lms_gradient change_count #("sign_edge2", $bits(sign_edge2)) power_sign_edge2 (.clk(ffe_lane.clk), .reset, .value(sign_edge2));
bind ffe_lms_gradient change_count #("sign_edge3", $bits(sign_edge3)) power_sign_edge3 (.clk(ffe_lane.clk), .reset, .value(sign_edge3));
bind ffe_lms_gradient change_count #("sign_edge4", $bits(sign_edge4)) power_sign_edge4 (.clk(ffe_lane.clk), .reset, .value(sign_edge4));
bind ffe_lms_gradient change_count #("gradient", $bits(gradient)) power_gradient (.clk(ffe_lane.clk), .reset, .value(gradient));

bind ffe_lane_csr change_count #("request_valid", 1) power_request_valid (.clk, .reset, .value(request_valid));
bind ffe_lane_csr change_count #("request_write", 1) power_request_write (.clk, .reset, .value(request_write));
bind ffe_lane_csr change_count #("request_addr", $bits(request_addr)) power_request_addr (.clk, .reset, .value(request_addr));
bind ffe_lane_csr change_count #("request_data", $bits(request_data)) power_request_data (.clk, .reset, .value(request_data));
bind ffe_lane_csr change_count #("preset", $bits(preset)) power_preset (.clk, .reset, .value(preset));
bind ffe_lane_csr change_count #("level", $bits(level)) power_level (.clk, .reset, .value(level));
bind ffe_lane_csr change_count #("err_thresh", $bits(err_thresh)) power_err_thresh (.clk, .reset, .value(err_thresh));
bind ffe_lane_csr change_count #("csr_rdata", $bits(csr_rdata)) power_csr_rdata (.clk, .reset, .value(csr_rdata));
bind ffe_lane_csr change_count #("csr_rvalid", 1) power_csr_rvalid (.clk, .reset, .value(csr_rvalid));

// ----------------------------------------------------------------------
// Top
// ----------------------------------------------------------------------

bind ffe_array change_count #("reset", 1) power_reset (.clk(core_clk), .reset, .value(reset));

// The synchronizer has no reset of its own and is counted on the top's.
bind ffe_array change_count #("u_reset_sync.stage", 1) power_stage (.clk(core_clk), .reset, .value(u_reset_sync.stage));
bind ffe_array change_count #("u_reset_sync.rst_sync_n", 1) power_rst_sync_n (.clk(core_clk), .reset, .value(u_reset_sync.rst_sync_n));

bind lane_spine change_count #("tile_rst_n", 1) power_tile_rst_n (.clk, .reset, .value(tile_rst_n));
bind lane_spine change_count #("decision_data", 4) power_decision_data (.clk, .reset, .value(decision_data));
bind lane_spine change_count #("decision_valid", 1) power_decision_valid (.clk, .reset, .value(decision_valid));
bind lane_spine change_count #("error_abs", 10) power_error_abs (.clk, .reset, .value(error_abs));
bind lane_spine change_count #("error_over", 4) power_error_over (.clk, .reset, .value(error_over));
bind lane_spine change_count #("error_valid", 1) power_error_valid (.clk, .reset, .value(error_valid));
bind lane_spine change_count #("csr_valid", 1) power_csr_valid (.clk, .reset, .value(csr_valid));
bind lane_spine change_count #("stats_valid", 1) power_stats_valid (.clk, .reset, .value(stats_valid));
bind lane_spine change_count #("csr_write", 1) power_csr_write (.clk, .reset, .value(csr_write));
bind lane_spine change_count #("csr_addr", 6) power_csr_addr (.clk, .reset, .value(csr_addr));
bind lane_spine change_count #("csr_wdata", 16) power_csr_wdata (.clk, .reset, .value(csr_wdata));
bind lane_spine change_count #("lane_read_data", 16) power_lane_read_data (.clk, .reset, .value(lane_read_data));
bind lane_spine change_count #("lane_read_valid", 1) power_lane_read_valid (.clk, .reset, .value(lane_read_valid));
bind lane_spine change_count #("adapt_enable", 1) power_adapt_enable (.clk, .reset, .value(adapt_enable));
bind lane_spine change_count #("adapt_load", 1) power_adapt_load (.clk, .reset, .value(adapt_load));
bind lane_spine change_count #("adapt_shift", 4) power_adapt_shift (.clk, .reset, .value(adapt_shift));

bind err_stats change_count #("words", 32) power_words (.clk, .reset, .value(words));
bind err_stats change_count #("error_sum", 32) power_error_sum (.clk, .reset, .value(error_sum));
bind err_stats change_count #("over_count", 16) power_over_count (.clk, .reset, .value(over_count));
bind err_stats change_count #("snap_words_high", 16) power_snap_words_high (.clk, .reset, .value(snap_words_high));
bind err_stats change_count #("snap_error_sum", 32) power_snap_error_sum (.clk, .reset, .value(snap_error_sum));
bind err_stats change_count #("snap_over", 16) power_snap_over (.clk, .reset, .value(snap_over));
bind err_stats change_count #("read_data", 16) power_read_data (.clk, .reset, .value(read_data));
bind err_stats change_count #("read_valid", 1) power_read_valid (.clk, .reset, .value(read_valid));

// Per-lane registers of the supervisor and the aligner sit in generate
// blocks, which a bind can't name, so they are reached from inside.
module supervisor_changes (
  input logic clk,
  input logic reset
);

  for (genvar lane = 0; lane < 8; lane++) begin : g_watch
    change_count #("error_abs_in", 10, "gen_lane", lane) power_error_abs_in
      (.clk, .reset, .value(adapt_supervisor.gen_lane[lane].error_abs_in));
    change_count #("error_valid_in", 1, "gen_lane", lane) power_error_valid_in
      (.clk, .reset, .value(adapt_supervisor.gen_lane[lane].error_valid_in));
    change_count #("window_count", 8, "gen_lane", lane) power_window_count
      (.clk, .reset, .value(adapt_supervisor.gen_lane[lane].window_count));
    change_count #("window_sum", 18, "gen_lane", lane) power_window_sum
      (.clk, .reset, .value(adapt_supervisor.gen_lane[lane].window_sum));
    change_count #("window_full", 1, "gen_lane", lane) power_window_full
      (.clk, .reset, .value(adapt_supervisor.gen_lane[lane].window_full));
    change_count #("state", 2, "gen_lane", lane) power_state
      (.clk, .reset, .value(adapt_supervisor.gen_lane[lane].state));
  end

  logic [31:0] shift_bits;

  always_comb
    for (int lane = 0; lane < 8; lane++)
      shift_bits[4*lane +: 4] = adapt_supervisor.adapt_shift[lane];

  change_count #("adapt_enable", 8) power_adapt_enable (.clk, .reset, .value(adapt_supervisor.adapt_enable));
  change_count #("adapt_load", 8) power_adapt_load (.clk, .reset, .value(adapt_supervisor.adapt_load));
  change_count #("adapt_shift", 32) power_adapt_shift (.clk, .reset, .value(shift_bits));

endmodule

module aligner_changes (
  input logic clk,
  input logic reset
);

  for (genvar lane = 0; lane < 8; lane++) begin : g_watch
    logic [39:0] stage_bits;

    always_comb
      for (int k = 0; k < 8; k++)
        stage_bits[5*k +: 5] = pcs_aligner.gen_lane[lane].stage[k];

    change_count #("stage", 40, "gen_lane", lane) power_stage (.clk, .reset, .value(stage_bits));
  end

  change_count #("pcs_data", 32) power_pcs_data (.clk, .reset, .value(pcs_aligner.pcs_data));
  change_count #("pcs_valid", 8) power_pcs_valid (.clk, .reset, .value(pcs_aligner.pcs_valid));

endmodule

module decoder_changes (
  input logic clk,
  input logic reset
);

  logic [127:0] buffer_bits;

  always_comb
    for (int slot = 0; slot < 8; slot++)
      buffer_bits[16*slot +: 16] = cfg_stream_decoder.buffer[slot];

  change_count #("buffer", 128) power_buffer (.clk, .reset, .value(buffer_bits));

endmodule

module top_regs_changes (
  input logic clk,
  input logic reset
);

  logic [23:0] delay_bits;

  always_comb
    for (int lane = 0; lane < 8; lane++)
      delay_bits[3*lane +: 3] = cfg_top_regs.align_delay[lane];

  change_count #("align_delay", 24) power_align_delay (.clk, .reset, .value(delay_bits));

endmodule

bind adapt_supervisor supervisor_changes power_supervisor (.clk, .reset);
bind pcs_aligner aligner_changes power_aligner (.clk, .reset);
bind cfg_stream_decoder decoder_changes power_decoder (.clk, .reset);
bind cfg_top_regs top_regs_changes power_top_regs (.clk, .reset);

bind cfg_stream_decoder change_count #("header", 16) power_header (.clk, .reset, .value(header));
bind cfg_stream_decoder change_count #("code", 2) power_code (.clk, .reset, .value(code));
bind cfg_stream_decoder change_count #("index", 3) power_index (.clk, .reset, .value(index));
bind cfg_stream_decoder change_count #("state", $bits(state)) power_state (.clk, .reset, .value(state));
bind cfg_stream_decoder change_count #("cfg_tx_data", 16) power_cfg_tx_data (.clk, .reset, .value(cfg_tx_data));
bind cfg_stream_decoder change_count #("cfg_tx_first", 1) power_cfg_tx_first (.clk, .reset, .value(cfg_tx_first));
bind cfg_stream_decoder change_count #("cfg_tx_last", 1) power_cfg_tx_last (.clk, .reset, .value(cfg_tx_last));
bind cfg_stream_decoder change_count #("cfg_tx_valid", 1) power_cfg_tx_valid (.clk, .reset, .value(cfg_tx_valid));
bind cfg_stream_decoder change_count #("request_lane", 8) power_request_lane (.clk, .reset, .value(request_lane));
bind cfg_stream_decoder change_count #("request_stats", 8) power_request_stats (.clk, .reset, .value(request_stats));
bind cfg_stream_decoder change_count #("request_top", 1) power_request_top (.clk, .reset, .value(request_top));
bind cfg_stream_decoder change_count #("request_write", 1) power_request_write (.clk, .reset, .value(request_write));
bind cfg_stream_decoder change_count #("request_addr", 6) power_request_addr (.clk, .reset, .value(request_addr));
bind cfg_stream_decoder change_count #("request_wdata", 16) power_request_wdata (.clk, .reset, .value(request_wdata));

// Packet buffer gate, whole and by term
bind cfg_stream_decoder enable_count #("buffer_gate") power_buffer_gate
  (.clk, .enable(reset || state == COLLECT || state == WAIT));
bind cfg_stream_decoder enable_count #("buffer_gate.reset") power_buffer_gate_reset (.clk, .enable(reset));
bind cfg_stream_decoder enable_count #("buffer_gate.collect") power_buffer_gate_collect
  (.clk, .enable(!reset && state == COLLECT));
bind cfg_stream_decoder enable_count #("buffer_gate.wait") power_buffer_gate_wait
  (.clk, .enable(!reset && state == WAIT));

bind cfg_rx_buffer change_count #("land_entry", 18) power_land_entry (.clk, .reset, .value(land_entry));
bind cfg_rx_buffer change_count #("land_valid", 1) power_land_valid (.clk, .reset, .value(land_valid));
bind cfg_rx_buffer change_count #("older_entry", 18) power_older_entry (.clk, .reset, .value(older_entry));
bind cfg_rx_buffer change_count #("newer_entry", 18) power_newer_entry (.clk, .reset, .value(newer_entry));
bind cfg_rx_buffer change_count #("stored", 2) power_stored (.clk, .reset, .value(stored));
bind cfg_rx_buffer change_count #("running", 1) power_running (.clk, .reset, .value(running));

bind cfg_top_regs change_count #("stats_enable", 8) power_stats_enable (.clk, .reset, .value(stats_enable));
bind cfg_top_regs change_count #("train_shift", 4) power_train_shift (.clk, .reset, .value(train_shift));
bind cfg_top_regs change_count #("track_shift", 4) power_track_shift (.clk, .reset, .value(track_shift));
bind cfg_top_regs change_count #("track_thresh", 10) power_track_thresh (.clk, .reset, .value(track_thresh));

`default_nettype wire
