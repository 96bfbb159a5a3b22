// ----------------------------------------------------------------------
// ffe_products.sv: coefficient copies and tap products of four phases
// ----------------------------------------------------------------------

module ffe_products
  import ffe_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  sample_t [WIN-1:0]               window,
  input  logic                            window_valid,
  input  coef_t [TAPS-1:0]                coef,
  output product_t [PHASES-1:0][TAPS-1:0] product,
  output logic                            product_valid
);

  coef_t [PHASES-1:0][TAPS-1:0] coef_copy;

  // Coefficient copies, one row per phase, edge 7
  always_ff @(posedge clk) begin
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < TAPS; k++) begin
        if (reset) begin
          coef_copy[p][k] <= default_coef(k);
        end else begin
          coef_copy[p][k] <= coef[k];
        end
      end
    end
  end

  // Products, edge 1
  always_ff @(posedge clk) begin
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < TAPS; k++) begin
        if (reset) begin
          product[p][k] <= '0;
        end else begin
          product[p][k] <= product_t'(coef_copy[p][k]) * product_t'(window[HIST+p-k]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= window_valid;
    end
  end

endmodule
