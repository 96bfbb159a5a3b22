// ----------------------------------------------------------------------
// ffe_products.sv: coefficient copies and tap products of four phases
// ----------------------------------------------------------------------

module ffe_products
  import ffe_pkg::*;
(
  input  logic                            clk,
  input  logic                            product_clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  sample_t [WIN-1:0]               window,
  input  logic                            window_valid,
  input  coef_t [TAPS-1:0]                coef,
  output product_t [PHASES-1:0][TAPS-1:0] product,
  output logic                            product_valid
);

  coef_t [PHASES-1:0][TAPS-1:0] coef_row;

  // Coefficient copies, one per phase, edge 7. A tap's copies all hold
  // the same value, so they are clocked only when its coefficient
  // differs from them.
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    coef_t [PHASES-1:0] coef_copy;
    logic               copy_clk;

    clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (reset | (coef[k] != coef_copy[0])),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      for (int p = 0; p < PHASES; p++) begin
        if (reset) begin
          coef_copy[p] <= default_coef(k);
        end else begin
          coef_copy[p] <= coef[k];
        end
      end
    end

    for (genvar p = 0; p < PHASES; p++) begin : g_phase
      assign coef_row[p][k] = coef_copy[p];
    end
  end

  // Products, edge 1, on a valid window
  always_ff @(posedge product_clk) begin
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < TAPS; k++) begin
        if (reset) begin
          product[p][k] <= '0;
        end else begin
          product[p][k] <= product_t'(coef_row[p][k]) * product_t'(window[HIST+p-k]);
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
