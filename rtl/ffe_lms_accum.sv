// ----------------------------------------------------------------------
// ffe_lms_accum.sv: saturating coefficient accumulator of one tap
// ----------------------------------------------------------------------

module ffe_lms_accum
  import ffe_pkg::*;
#(
  parameter int TAP = 0
) (
  input  logic                  acc_clk,
  input  logic                  reset,
  input  logic                  load,
  input  coef_t                 preset,
  input  gradient_t             gradient,
  input  logic [SHIFT_BITS-1:0] shift,
  output acc_t                  acc
);

  localparam acc_t ACC_RESET = acc_t'({default_coef(TAP), {COEF_LSB{1'b0}}});
  localparam acc_t ACC_MAX   = {1'b0, {(ACC_BITS - 1){1'b1}}};
  localparam acc_t ACC_MIN   = {1'b1, {(ACC_BITS - 1){1'b0}}};

  acc_t                     step;
  logic signed [ACC_BITS:0] total;
  acc_t                     acc_next;

  // The lane limits shift to SHIFT_MAX, so the step always fits ACC_BITS.
  assign step  = acc_t'(gradient) <<< shift;
  assign total = {acc[ACC_BITS-1], acc} + {step[ACC_BITS-1], step};

  always_comb begin
    if (total[ACC_BITS] != total[ACC_BITS-1]) begin
      acc_next = total[ACC_BITS] ? ACC_MIN : ACC_MAX;
    end else begin
      acc_next = total[ACC_BITS-1:0];
    end
  end

  // The clock gate opens only for reset, load or an update, so every
  // edge of acc_clk writes the register.
  always_ff @(posedge acc_clk) begin
    if (reset) begin
      acc <= ACC_RESET;
    end else if (load) begin
      acc <= {preset, {COEF_LSB{1'b0}}};
    end else begin
      acc <= acc_next;
    end
  end

endmodule
