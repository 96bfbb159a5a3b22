// ----------------------------------------------------------------------
// ffe_pkg.sv: lane parameters, widths and types
// ----------------------------------------------------------------------

package ffe_pkg;

  // ----------------------------------------------------------------------
  // Taps and window
  // ----------------------------------------------------------------------

  localparam int TAPS       = 12;
  localparam int CURSOR     = 1;
  localparam int PHASES     = 4;
  localparam int HIST       = TAPS - 1;
  localparam int WIN        = TAPS + 3;
  localparam int FILL_WORDS = (TAPS + 2) / 4;
  localparam int FILL_BITS  = $clog2(FILL_WORDS + 1);

  // ----------------------------------------------------------------------
  // Datapath widths
  // ----------------------------------------------------------------------

  // Each half sum holds at most (TAPS + 1) / 2 products of magnitude 4096
  // or less, and y holds TAPS of them.
  localparam int SAMPLE_BITS    = 6;
  localparam int COEF_BITS      = 8;
  localparam int PRODUCT_BITS   = SAMPLE_BITS + COEF_BITS;
  localparam int LOW_TAPS       = TAPS / 2;
  localparam int HALF_SUM_BITS  = PRODUCT_BITS + $clog2(TAPS - LOW_TAPS);
  localparam int SUM_BITS       = PRODUCT_BITS + $clog2(TAPS);
  localparam int LEVEL_BITS     = 16;
  localparam int ERROR_BITS     = 8;
  localparam int ERROR_MAX      = 127;
  localparam int MAGNITUDE_BITS = ERROR_BITS - 1;
  localparam int THRESH_BITS    = 7;
  localparam int ERR_ABS_BITS   = 10;
  localparam int GRADIENT_BITS  = 10;
  localparam int ACC_BITS       = 20;
  localparam int COEF_LSB       = ACC_BITS - COEF_BITS;
  localparam int SHIFT_BITS     = 4;
  localparam int SHIFT_MAX      = 10;

  typedef logic signed [SAMPLE_BITS-1:0]   sample_t;
  typedef logic signed [COEF_BITS-1:0]     coef_t;
  typedef logic signed [PRODUCT_BITS-1:0]  product_t;
  typedef logic signed [HALF_SUM_BITS-1:0] half_sum_t;
  typedef logic signed [SUM_BITS-1:0]      sum_t;
  typedef logic signed [ERROR_BITS-1:0]    error_t;
  typedef logic signed [GRADIENT_BITS-1:0] gradient_t;
  typedef logic signed [ACC_BITS-1:0]      acc_t;

  // ----------------------------------------------------------------------
  // Register bank
  // ----------------------------------------------------------------------

  localparam int CSR_ADDR_BITS = 6;
  localparam int CSR_DATA_BITS = 16;

  localparam logic [CSR_ADDR_BITS-1:0] ADDR_PRESET     = 6'h00;
  localparam logic [CSR_ADDR_BITS-1:0] ADDR_LEVEL      = 6'h10;
  localparam logic [CSR_ADDR_BITS-1:0] ADDR_ERR_THRESH = 6'h11;
  localparam logic [CSR_ADDR_BITS-1:0] ADDR_ACC        = 6'h20;
  localparam logic [CSR_ADDR_BITS-1:0] ADDR_STATUS     = 6'h30;

  localparam logic [LEVEL_BITS-1:0]  LEVEL_RESET      = 16'h0600;
  localparam logic [THRESH_BITS-1:0] ERR_THRESH_RESET = 7'd64;

  // ----------------------------------------------------------------------
  // Default coefficients
  // ----------------------------------------------------------------------

  localparam coef_t CURSOR_COEF = 8'sd64;

  function automatic coef_t default_coef(input int tap);
    return (tap == CURSOR) ? CURSOR_COEF : '0;
  endfunction

endpackage
