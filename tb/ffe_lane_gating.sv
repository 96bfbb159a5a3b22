// ----------------------------------------------------------------------
// ffe_lane_gating.sv: lane clock gate checks bound into the tile
// ----------------------------------------------------------------------

timeunit 1ns;
timeprecision 1ps;

package ffe_lane_gating_pkg;
  longint checks   = 0;
  longint closed   = 0;
  bit     reported = 1'b0;
endpackage

// ----------------------------------------------------------------------
// One gated register group
// ----------------------------------------------------------------------

// Judged at every edge after a tile reset, from the values that stood
// before the edge: a closed gate holds the group, and a known next value
// is taken. With IN_RESET the next value is judged at reset edges too.
module lane_gate_check #(
  parameter string NAME     = "",
  parameter int    BITS     = 1,
  parameter bit    IN_RESET = 1'b0
) (
  input logic            clk,
  input logic            reset,
  input logic            enable,
  input logic            known,
  input logic [BITS-1:0] next,
  input logic [BITS-1:0] value
);

  import ffe_lane_gating_pkg::*;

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
          $display("ffe_lane_gating: FAIL %m at %0t ps: %s changed from %h to %h with its gate closed",
                   $realtime, NAME, last_value, value);
          $error("%s changed with its gate closed", NAME);
        end
      end
    end
    if (armed && last_known && (!last_reset || IN_RESET)) begin
      checks++;
      if (value != last_next) begin
        $display("ffe_lane_gating: FAIL %m at %0t ps: %s is %h, %h expected", $realtime, NAME, value, last_next);
        $error("%s took a wrong value", NAME);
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
      $display("ffe_lane_gating: %0d checks, %0d with the gate closed", checks, closed);
      if (checks == 0 || closed == 0) begin
        $display("ffe_lane_gating: FAIL no gate was judged closed");
        $error("no lane gate check ran");
      end
    end
  end

endmodule

// ----------------------------------------------------------------------
// Gates of one tile
// ----------------------------------------------------------------------

module lane_gating
  import ffe_pkg::*;
(
  input logic clk,
  input logic reset
);

  // Valid words along the pipeline and reads
  logic       word_valid;
  logic [4:1] stage_valid;
  int         entered;
  logic       filled;
  logic       request_valid;
  logic       request_write;
  logic       read;
  logic       read_before;

  assign filled = entered >= FILL_WORDS;
  assign read   = request_valid & ~request_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid    <= 1'b0;
      stage_valid   <= '0;
      entered       <= 0;
      request_valid <= 1'b0;
      read_before   <= 1'b0;
    end else begin
      word_valid    <= ffe_lane.adc_valid;
      stage_valid   <= {stage_valid[3:1], word_valid & filled};
      entered       <= entered + int'(word_valid && !filled);
      request_valid <= ffe_lane.csr_valid;
      read_before   <= read;
    end
    request_write <= ffe_lane.csr_write;
  end

  // Input register and history
  sample_t [WIN-1:0] window;
  logic [WIN-1:0]    window_sign;

  assign window = ffe_lane.window;

  for (genvar j = 0; j < WIN; j++) begin : g_sign
    assign window_sign[j] = window[j][SAMPLE_BITS-1];
  end

  lane_gate_check #("input register", PHASES * SAMPLE_BITS) u_word (
    .clk, .reset,
    .enable (reset | ffe_lane.adc_valid),
    .known  (ffe_lane.adc_valid),
    .next   (ffe_lane.adc_data),
    .value  (ffe_lane.u_sample_line.word)
  );

  lane_gate_check #("history", HIST * SAMPLE_BITS) u_history (
    .clk, .reset,
    .enable (reset | word_valid),
    .known  (word_valid),
    .next   (window[WIN-1:PHASES]),
    .value  (ffe_lane.u_sample_line.history)
  );

  // Edge 1
  coef_t [PHASES-1:0][TAPS-1:0]    copy;
  product_t [PHASES-1:0][TAPS-1:0] product_next;

  for (genvar p = 0; p < PHASES; p++) begin : g_product
    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      assign copy[p][k]         = ffe_lane.u_products.g_tap[k].coef_copy[p];
      assign product_next[p][k] = product_t'(coef_t'(copy[p][k])) * product_t'(sample_t'(window[HIST+p-k]));
    end
  end

  lane_gate_check #("window sign bits", WIN) u_sign1 (
    .clk, .reset,
    .enable (reset | (word_valid & filled)),
    .known  (word_valid & filled),
    .next   (window_sign),
    .value  (ffe_lane.window_sign)
  );

  lane_gate_check #("products", $bits(product_next)) u_products (
    .clk, .reset,
    .enable (reset | (word_valid & filled)),
    .known  (word_valid & filled),
    .next   (product_next),
    .value  (ffe_lane.product)
  );

  // Edges 2 to 4
  lane_gate_check #("edge 2 sign bits", WIN) u_sign2 (
    .clk, .reset,
    .enable (reset | stage_valid[1]),
    .known  (stage_valid[1]),
    .next   (ffe_lane.window_sign),
    .value  (ffe_lane.u_gradient.sign_edge2)
  );

  lane_gate_check #("edge 3 sign bits", WIN) u_sign3 (
    .clk, .reset,
    .enable (reset | stage_valid[2]),
    .known  (stage_valid[2]),
    .next   (ffe_lane.u_gradient.sign_edge2),
    .value  (ffe_lane.u_gradient.sign_edge3)
  );

  lane_gate_check #("edge 4 sign bits", WIN) u_sign4 (
    .clk, .reset,
    .enable (reset | stage_valid[3]),
    .known  (stage_valid[3]),
    .next   (ffe_lane.u_gradient.sign_edge3),
    .value  (ffe_lane.u_gradient.sign_edge4)
  );

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    sum_t pair_sum;
    sum_t product_sum;
    int   difference;

    assign pair_sum = sum_t'(half_sum_t'(ffe_lane.g_phase[p].u_adder_tree.low_sum))
                    + sum_t'(half_sum_t'(ffe_lane.g_phase[p].u_adder_tree.high_sum));

    always_comb begin
      product_sum = '0;
      for (int k = 0; k < TAPS; k++)
        product_sum += sum_t'(product_t'(ffe_lane.product[p][k]));
    end

    // Saturated error from y and the level register
    assign difference = (sum_t'(ffe_lane.sum[p]) >= 0 ? int'(ffe_lane.level) : -int'(ffe_lane.level))
                      - int'(sum_t'(ffe_lane.sum[p]));

    lane_gate_check #("pair", 2 * HALF_SUM_BITS) u_pair (
      .clk, .reset,
      .enable (reset | stage_valid[1]),
      .known  (1'b0),
      .next   ('0),
      .value  ({ffe_lane.g_phase[p].u_adder_tree.low_sum, ffe_lane.g_phase[p].u_adder_tree.high_sum})
    );

    lane_gate_check #("pair sum", SUM_BITS) u_pair_sum (
      .clk, .reset,
      .enable (1'b1),
      .known  (stage_valid[1]),
      .next   (product_sum),
      .value  (pair_sum)
    );

    lane_gate_check #("y", SUM_BITS) u_sum (
      .clk, .reset,
      .enable (reset | stage_valid[2]),
      .known  (stage_valid[2]),
      .next   (pair_sum),
      .value  (ffe_lane.sum[p])
    );

    lane_gate_check #("e", ERROR_BITS) u_error (
      .clk, .reset,
      .enable (reset | stage_valid[3]),
      .known  (stage_valid[3]),
      .next   (error_t'(difference > ERROR_MAX ? ERROR_MAX : difference < -ERROR_MAX ? -ERROR_MAX : difference)),
      .value  (ffe_lane.error[p])
    );
  end

  // Edge 5
  gradient_t [TAPS-1:0] gradient_next;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      gradient_next[k] = '0;
      for (int p = 0; p < PHASES; p++)
        gradient_next[k] += ffe_lane.u_gradient.sign_edge4[HIST+p-k] ? -gradient_t'(error_t'(ffe_lane.error[p]))
                                                                      : gradient_t'(error_t'(ffe_lane.error[p]));
    end
  end

  lane_gate_check #("g", $bits(gradient_next)) u_gradient (
    .clk, .reset,
    .enable (reset | stage_valid[4]),
    .known  (stage_valid[4]),
    .next   (gradient_next),
    .value  (ffe_lane.gradient)
  );

  // Coefficient copies, one gate per tap. Reset must reach them at its
  // first edge, so they take the default coefficient there.
  for (genvar k = 0; k < TAPS; k++) begin : g_copy
    coef_t coef;

    assign coef = reset ? ((k == CURSOR) ? 8'sd64 : 8'sd0) : ffe_lane.acc[k][ACC_BITS-1:COEF_LSB];

    lane_gate_check #("coefficient copies", PHASES * COEF_BITS, 1'b1) u_copy (
      .clk, .reset,
      .enable (reset | (ffe_lane.u_products.g_tap[k].coef_copy != {PHASES{ffe_lane.acc[k][ACC_BITS-1:COEF_LSB]}})),
      .known  (1'b1),
      .next   ({PHASES{coef}}),
      .value  (ffe_lane.u_products.g_tap[k].coef_copy)
    );
  end

  // Register access
  lane_gate_check #("request register", 1 + CSR_ADDR_BITS + CSR_DATA_BITS) u_request (
    .clk, .reset,
    .enable (reset | ({ffe_lane.csr_write, ffe_lane.csr_addr, ffe_lane.csr_wdata}
                      != {ffe_lane.u_csr.request_write, ffe_lane.u_csr.request_addr, ffe_lane.u_csr.request_data})),
    .known  (1'b1),
    .next   ({ffe_lane.csr_write, ffe_lane.csr_addr, ffe_lane.csr_wdata}),
    .value  ({ffe_lane.u_csr.request_write, ffe_lane.u_csr.request_addr, ffe_lane.u_csr.request_data})
  );

  lane_gate_check #("read data", CSR_DATA_BITS) u_read (
    .clk, .reset,
    .enable (reset | read | read_before),
    .known  (~read),
    .next   ('0),
    .value  (ffe_lane.csr_rdata)
  );

endmodule

bind ffe_lane lane_gating u_gating (.clk, .reset);
