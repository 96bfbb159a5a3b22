// ----------------------------------------------------------------------
// ffe_lms_gradient.sv: sign-data gradient of every tap
// ----------------------------------------------------------------------

module ffe_lms_gradient
  import ffe_pkg::*;
(
  input  logic                 clk,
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
  always_ff @(posedge clk) begin
    if (reset) begin
      sign_edge2 <= '0;
      sign_edge3 <= '0;
      sign_edge4 <= '0;
    end else begin
      sign_edge2 <= window_sign;
      sign_edge3 <= sign_edge2;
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
  always_ff @(posedge clk) begin
    if (reset) begin
      gradient <= '0;
    end else begin
      gradient <= gradient_next;
    end
  end

endmodule
