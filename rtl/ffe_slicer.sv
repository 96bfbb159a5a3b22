// ----------------------------------------------------------------------
// ffe_slicer.sv: decision and saturated error of one phase
// ----------------------------------------------------------------------

module ffe_slicer
  import ffe_pkg::*;
(
  input  logic                      clk,
  input  logic                      error_clk,
  input  logic                      reset,
  input  sum_t                      sum,
  input  logic                      sum_valid,
  input  logic [LEVEL_BITS-1:0]     level,
  input  logic [THRESH_BITS-1:0]    err_thresh,
  input  logic                      error_valid,
  output logic                      decision,
  output error_t                    error,
  output logic [MAGNITUDE_BITS-1:0] magnitude,
  output logic                      over
);

  localparam int DIFF_BITS = ((LEVEL_BITS + 1 > SUM_BITS) ? LEVEL_BITS + 1 : SUM_BITS) + 1;

  typedef logic signed [DIFF_BITS-1:0] diff_t;

  logic   positive;
  diff_t  target;
  diff_t  difference;
  error_t error_next;

  // Decision and error
  assign positive = ~sum[SUM_BITS-1];

  always_comb begin
    if (positive) begin
      target = diff_t'({1'b0, level});
    end else begin
      target = -diff_t'({1'b0, level});
    end
    difference = target - diff_t'(sum);
    if (difference > diff_t'(ERROR_MAX)) begin
      error_next = error_t'(ERROR_MAX);
    end else if (difference < -diff_t'(ERROR_MAX)) begin
      error_next = -error_t'(ERROR_MAX);
    end else begin
      error_next = error_t'(difference);
    end
  end

  // Edge 4
  always_ff @(posedge clk) begin
    if (reset) begin
      decision <= 1'b0;
    end else begin
      decision <= sum_valid & positive;
    end
  end

  always_ff @(posedge error_clk) begin
    if (reset) begin
      error <= '0;
    end else begin
      error <= error_next;
    end
  end

  // Magnitude and threshold, edge 5
  always_comb begin
    if (error[ERROR_BITS-1]) begin
      magnitude = MAGNITUDE_BITS'(-error);
    end else begin
      magnitude = MAGNITUDE_BITS'(error);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      over <= 1'b0;
    end else begin
      over <= error_valid & (magnitude > err_thresh);
    end
  end

endmodule
