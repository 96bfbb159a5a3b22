// ----------------------------------------------------------------------
// ffe_array_gating.sv: top clock gate checks bound into the spine
// ----------------------------------------------------------------------

timeunit 1ns;
timeprecision 1ps;

package ffe_array_gating_pkg;
  longint checks   = 0;
  longint closed   = 0;
  bit     reported = 1'b0;
endpackage

// ----------------------------------------------------------------------
// One gated register group
// ----------------------------------------------------------------------

// Judged at every edge after a top reset, from the values that stood
// before the edge: a closed gate holds the group, and a known next value
// is taken.
module top_gate_check #(
  parameter string NAME = "",
  parameter int    BITS = 1
) (
  input logic            clk,
  input logic            reset,
  input logic            enable,
  input logic            known,
  input logic [BITS-1:0] next,
  input logic [BITS-1:0] value
);

  import ffe_array_gating_pkg::*;

  bit              armed      = 1'b0;
  bit              last_reset = 1'b0;
  logic            last_enable;
  logic            last_known;
  logic [BITS-1:0] last_next;
  logic [BITS-1:0] last_value;

  always @(posedge clk) begin
    if (armed && !last_reset) begin
      if (!last_enable) begin
        checks++;
        closed++;
        if (value != last_value) begin
          $display("ffe_array_gating: FAIL %m at %0t ps: %s changed from %h to %h with its gate closed",
                   $realtime, NAME, last_value, value);
          $error("%s changed with its gate closed", NAME);
        end
      end
      if (last_known) begin
        checks++;
        if (value != last_next) begin
          $display("ffe_array_gating: FAIL %m at %0t ps: %s is %h, %h expected", $realtime, NAME, value, last_next);
          $error("%s took a wrong value", NAME);
        end
      end
    end
    armed       <= armed | reset;
    last_reset  <= reset;
    last_enable <= enable;
    last_known  <= known;
    last_next   <= next;
    last_value  <= value;
  end

  final begin
    if (!reported) begin
      reported = 1'b1;
      $display("ffe_array_gating: %0d checks, %0d with the gate closed", checks, closed);
      if (checks == 0 || closed == 0) begin
        $display("ffe_array_gating: FAIL no gate was judged closed");
        $error("no top gate check ran");
      end
    end
  end

endmodule

// ----------------------------------------------------------------------
// Statistics of one lane
// ----------------------------------------------------------------------

module stats_gating (
  input logic clk,
  input logic reset
);

  logic        read;
  logic        read_before;
  logic        clear;
  logic        counted;
  logic [2:0]  over_bits;
  logic [16:0] over_total;
  logic [79:0] counters;
  logic [79:0] counters_next;

  assign read    = err_stats.access_valid & ~err_stats.access_write;
  assign clear   = err_stats.access_valid & err_stats.access_write & (err_stats.access_field == 3'd0);
  assign counted = err_stats.stats_enable & err_stats.error_valid;

  always_ff @(posedge clk) begin
    read_before <= ~reset & read;
  end

  // Live counters, cleared or advanced by one error word
  assign over_bits     = 3'($countones(err_stats.error_over));
  assign over_total    = 17'(err_stats.over_count) + 17'(over_bits);
  assign counters      = {err_stats.words, err_stats.error_sum, err_stats.over_count};
  assign counters_next = clear ? '0 : {err_stats.words + 32'd1,
                                       err_stats.error_sum + 32'(err_stats.error_abs),
                                       over_total[16] ? 16'hFFFF : over_total[15:0]};

  top_gate_check #("statistics counters", 80) u_counters (
    .clk, .reset,
    .enable (reset | clear | counted),
    .known  (clear | counted),
    .next   (counters_next),
    .value  (counters)
  );

  top_gate_check #("statistics snapshot", 64) u_snapshot (
    .clk, .reset,
    .enable (reset | (read & (err_stats.access_field == 3'd0))),
    .known  (read & (err_stats.access_field == 3'd0)),
    .next   ({err_stats.words[31:16], err_stats.error_sum, err_stats.over_count}),
    .value  ({err_stats.snap_words_high, err_stats.snap_error_sum, err_stats.snap_over})
  );

  top_gate_check #("statistics read data", 16) u_read (
    .clk, .reset,
    .enable (reset | read | read_before),
    .known  (~read),
    .next   ('0),
    .value  (err_stats.read_data)
  );

endmodule

// ----------------------------------------------------------------------
// Spine registers under one tile
// ----------------------------------------------------------------------

module spine_gating (
  input logic clk,
  input logic reset
);

  logic [22:0] request;
  logic [22:0] request_next;

  assign request      = {lane_spine.csr_write, lane_spine.csr_addr, lane_spine.csr_wdata};
  assign request_next = {lane_spine.request_write, lane_spine.request_addr, lane_spine.request_wdata};

  top_gate_check #("spine request registers", 23) u_request (
    .clk, .reset,
    .enable (reset | (request_next != request)),
    .known  (1'b1),
    .next   (request_next),
    .value  (request)
  );

  top_gate_check #("spine read data", 16) u_read (
    .clk, .reset,
    .enable (reset | (lane_spine.csr_rdata != lane_spine.lane_read_data)),
    .known  (1'b1),
    .next   (lane_spine.csr_rdata),
    .value  (lane_spine.lane_read_data)
  );

endmodule

bind err_stats stats_gating u_gating (.clk, .reset);
bind lane_spine spine_gating u_gating (.clk, .reset);
