// ----------------------------------------------------------------------
// ffe_lane.sv: adaptive equalizer lane tile
// ----------------------------------------------------------------------

module ffe_lane
  import ffe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [PHASES*SAMPLE_BITS-1:0] adc_data,
  input  logic                          adc_valid,
  output logic [PHASES-1:0]             dec_data,
  output logic                          dec_valid,
  output logic [ERR_ABS_BITS-1:0]       err_abs,
  output logic [PHASES-1:0]             err_over,
  output logic                          err_valid,
  input  logic                          csr_valid,
  input  logic                          csr_write,
  input  logic [CSR_ADDR_BITS-1:0]      csr_addr,
  input  logic [CSR_DATA_BITS-1:0]      csr_wdata,
  output logic [CSR_DATA_BITS-1:0]      csr_rdata,
  output logic                          csr_rvalid,
  input  logic                          adapt_enable,
  input  logic                          adapt_load,
  input  logic [SHIFT_BITS-1:0]         adapt_shift,
  input  logic                          scan_en,
  input  logic [1:0]                    scan_in,
  output logic [1:0]                    scan_out
);

  logic                            reset;

  logic                            enable_in;
  logic                            load_in;
  logic [SHIFT_BITS-1:0]           shift_in;

  sample_t [WIN-1:0]               window;
  logic                            window_valid;
  logic                            window_filled;
  logic [WIN-1:0]                  window_sign;

  coef_t [TAPS-1:0]                coef;
  product_t [PHASES-1:0][TAPS-1:0] product;
  logic                            product_valid;
  logic                            pair_valid;
  sum_t [PHASES-1:0]               sum;
  logic                            sum_valid;

  logic [LEVEL_BITS-1:0]           level;
  logic [THRESH_BITS-1:0]          err_thresh;
  error_t [PHASES-1:0]             error;
  logic [MAGNITUDE_BITS-1:0]       magnitude [PHASES];
  logic [ERR_ABS_BITS-1:0]         magnitude_sum;

  gradient_t [TAPS-1:0]            gradient;
  coef_t [TAPS-1:0]                preset;
  acc_t [TAPS-1:0]                 acc;
  logic                            acc_clk;

  logic                            product_clk;
  logic                            pair_clk;
  logic                            sum_clk;
  logic                            error_clk;
  logic                            gradient_clk;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Reset and adaptation inputs
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_in <= 1'b0;
      load_in   <= 1'b0;
      shift_in  <= '0;
    end else begin
      enable_in <= adapt_enable;
      load_in   <= adapt_load;
      shift_in  <= (adapt_shift > SHIFT_BITS'(SHIFT_MAX)) ? SHIFT_BITS'(SHIFT_MAX) : adapt_shift;
    end
  end

  // ----------------------------------------------------------------------
  // Stage clocks
  // ----------------------------------------------------------------------

  // Each datapath stage is clocked only when the stage before it holds a
  // valid word. Ports and the accumulators read the stages only under
  // the matching valid flag.
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (reset | window_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (reset | product_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (reset | pair_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (reset | sum_valid),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  clock_gate u_gradient_gate (
    .clk         (clk),
    .enable      (reset | dec_valid),
    .test_enable (scan_en),
    .gated_clk   (gradient_clk)
  );

  // ----------------------------------------------------------------------
  // Samples and products, edges 0 and 1
  // ----------------------------------------------------------------------

  ffe_sample_line u_sample_line (
    .clk           (clk),
    .sign_clk      (product_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .window        (window),
    .window_valid  (window_valid),
    .window_filled (window_filled),
    .window_sign   (window_sign)
  );

  ffe_products u_products (
    .clk           (clk),
    .product_clk   (product_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .window        (window),
    .window_valid  (window_valid),
    .coef          (coef),
    .product       (product),
    .product_valid (product_valid)
  );

  // ----------------------------------------------------------------------
  // Phase sums and slicers, edges 2 to 5
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      sum_valid  <= 1'b0;
      dec_valid  <= 1'b0;
    end else begin
      pair_valid <= product_valid;
      sum_valid  <= pair_valid;
      dec_valid  <= sum_valid;
    end
  end

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    ffe_adder_tree u_adder_tree (
      .pair_clk (pair_clk),
      .sum_clk  (sum_clk),
      .reset    (reset),
      .product  (product[p]),
      .sum      (sum[p])
    );

    ffe_slicer u_slicer (
      .clk         (clk),
      .error_clk   (error_clk),
      .reset       (reset),
      .sum         (sum[p]),
      .sum_valid   (sum_valid),
      .level       (level),
      .err_thresh  (err_thresh),
      .error_valid (dec_valid),
      .decision    (dec_data[p]),
      .error       (error[p]),
      .magnitude   (magnitude[p]),
      .over        (err_over[p])
    );
  end

  // Error summary
  always_comb begin
    magnitude_sum = '0;
    for (int p = 0; p < PHASES; p++) begin
      magnitude_sum = magnitude_sum + ERR_ABS_BITS'(magnitude[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      err_abs   <= '0;
      err_valid <= 1'b0;
    end else begin
      err_abs   <= dec_valid ? magnitude_sum : '0;
      err_valid <= dec_valid;
    end
  end

  // ----------------------------------------------------------------------
  // Adaptation, edges 5 to 7
  // ----------------------------------------------------------------------

  ffe_lms_gradient u_gradient (
    .pair_clk     (pair_clk),
    .sum_clk      (sum_clk),
    .error_clk    (error_clk),
    .gradient_clk (gradient_clk),
    .reset        (reset),
    .window_sign  (window_sign),
    .error        (error),
    .gradient     (gradient)
  );

  // err_valid marks the gradient registered at the same edge.
  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (reset | load_in | (enable_in & err_valid)),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    ffe_lms_accum #(
      .TAP (k)
    ) u_accum (
      .acc_clk  (acc_clk),
      .reset    (reset),
      .load     (load_in),
      .preset   (preset[k]),
      .gradient (gradient[k]),
      .shift    (shift_in),
      .acc      (acc[k])
    );

    assign coef[k] = acc[k][ACC_BITS-1:COEF_LSB];
  end

  // ----------------------------------------------------------------------
  // Register bank
  // ----------------------------------------------------------------------

  ffe_lane_csr u_csr (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .csr_valid     (csr_valid),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata),
    .csr_rvalid    (csr_rvalid),
    .acc           (acc),
    .window_filled (window_filled),
    .adapt_enable  (enable_in),
    .preset        (preset),
    .level         (level),
    .err_thresh    (err_thresh)
  );

endmodule
