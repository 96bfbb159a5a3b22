// ----------------------------------------------------------------------
// ffe_lms_gradient.sv: sign-data gradient of every tap
// ----------------------------------------------------------------------

module ffe_lms_gradient
  import ffe_pkg::*;
(
  input  logic                 pair_clk,
  input  logic                 sum_clk,
  input  logic                 error_clk,
  input  logic                 gradient_clk,
  input  logic                 reset,
  input  logic [WIN-1:0]       window_sign,
  input  error_t [PHASES-1:0]  error,
  output gradient_t [TAPS-1:0] gradient
);

  logic [WIN-1:0] sign_edge2;
  logic [WIN-1:0] sign_edge3;
  logic [WIN-1:0] sign_edge4;

  gradient_t [TAPS-1:0] gradient_next;

  // Sign bits beside the products, edges 2 to 4
  // Each edge's signs on the clock of the data they travel with
  always_ff @(posedge pair_clk) begin
    if (reset) begin
      sign_edge2 <= '0;
    end else begin
      sign_edge2 <= window_sign;
    end
  end

  always_ff @(posedge sum_clk) begin
    if (reset) begin
      sign_edge3 <= '0;
    end else begin
      sign_edge3 <= sign_edge2;
    end
  end

  always_ff @(posedge error_clk) begin
    if (reset) begin
      sign_edge4 <= '0;
    end else begin
      sign_edge4 <= sign_edge3;
    end
  end

  // Sum over phases
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      gradient_next[k] = '0;
      for (int p = 0; p < PHASES; p++) begin
        if (sign_edge4[HIST+p-k]) begin
          gradient_next[k] = gradient_next[k] - gradient_t'(error[p]);
        end else begin
          gradient_next[k] = gradient_next[k] + gradient_t'(error[p]);
        end
      end
    end
  end

  // Edge 5
  always_ff @(posedge gradient_clk) begin
    if (reset) begin
      gradient <= '0;
    end else begin
      gradient <= gradient_next;
    end
  end

endmodule
