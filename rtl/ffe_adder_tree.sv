// ----------------------------------------------------------------------
// ffe_adder_tree.sv: sum of one phase's tap products
// ----------------------------------------------------------------------

module ffe_adder_tree
  import ffe_pkg::*;
(
  input  logic                pair_clk,
  input  logic                sum_clk,
  input  logic                reset,
  input  product_t [TAPS-1:0] product,
  output sum_t                sum
);

  half_sum_t low_next;
  half_sum_t high_next;
  half_sum_t low_sum;
  half_sum_t high_sum;

  // Half sums
  always_comb begin
    low_next  = '0;
    high_next = '0;
    for (int k = 0; k < LOW_TAPS; k++) begin
      low_next = low_next + half_sum_t'(product[k]);
    end
    for (int k = LOW_TAPS; k < TAPS; k++) begin
      high_next = high_next + half_sum_t'(product[k]);
    end
  end

  // Redundant pair, edge 2
  always_ff @(posedge pair_clk) begin
    if (reset) begin
      low_sum  <= '0;
      high_sum <= '0;
    end else begin
      low_sum  <= low_next;
      high_sum <= high_next;
    end
  end

  // Output y, edge 3
  always_ff @(posedge sum_clk) begin
    if (reset) begin
      sum <= '0;
    end else begin
      sum <= sum_t'(low_sum) + sum_t'(high_sum);
    end
  end

endmodule
