// ----------------------------------------------------------------------
// ffe_lane_csr.sv: lane register bank and access port
// ----------------------------------------------------------------------

module ffe_lane_csr
  import ffe_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     csr_valid,
  input  logic                     csr_write,
  input  logic [CSR_ADDR_BITS-1:0] csr_addr,
  input  logic [CSR_DATA_BITS-1:0] csr_wdata,
  output logic [CSR_DATA_BITS-1:0] csr_rdata,
  output logic                     csr_rvalid,
  input  acc_t [TAPS-1:0]          acc,
  input  logic                     window_filled,
  input  logic                     adapt_enable,
  output coef_t [TAPS-1:0]         preset,
  output logic [LEVEL_BITS-1:0]    level,
  output logic [THRESH_BITS-1:0]   err_thresh
);

  logic                     request_valid;
  logic                     request_write;
  logic [CSR_ADDR_BITS-1:0] request_addr;
  logic [CSR_DATA_BITS-1:0] request_data;

  logic                     write_strobe;
  logic                     read_strobe;
  logic                     bank_clk;
  logic                     request_clk;
  logic                     read_clk;
  logic [CSR_DATA_BITS-1:0] status;
  logic [CSR_DATA_BITS-1:0] read_data;

  // ----------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= csr_valid;
    end
  end

  // Write, address and data, clocked only when one of them changes
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (reset | ({csr_write, csr_addr, csr_wdata} != {request_write, request_addr, request_data})),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (reset) begin
      request_write <= 1'b0;
      request_addr  <= '0;
      request_data  <= '0;
    end else begin
      request_write <= csr_write;
      request_addr  <= csr_addr;
      request_data  <= csr_wdata;
    end
  end

  assign write_strobe = request_valid & request_write;
  assign read_strobe  = request_valid & ~request_write;

  // ----------------------------------------------------------------------
  // Register bank
  // ----------------------------------------------------------------------

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (reset | write_strobe),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (reset) begin
        preset[k] <= default_coef(k);
      end else if (request_addr == ADDR_PRESET + CSR_ADDR_BITS'(k)) begin
        preset[k] <= coef_t'(request_data[COEF_BITS-1:0]);
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      level      <= LEVEL_RESET;
      err_thresh <= ERR_THRESH_RESET;
    end else begin
      if (request_addr == ADDR_LEVEL) begin
        level <= request_data;
      end
      if (request_addr == ADDR_ERR_THRESH) begin
        err_thresh <= request_data[THRESH_BITS-1:0];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read port
  // ----------------------------------------------------------------------

  assign status = {6'b0, adapt_enable, window_filled, 4'b0, 4'(TAPS)};

  always_comb begin
    read_data = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (request_addr == ADDR_PRESET + CSR_ADDR_BITS'(k)) begin
        read_data = {{(CSR_DATA_BITS - COEF_BITS){1'b0}}, preset[k]};
      end
      if (request_addr == ADDR_ACC + CSR_ADDR_BITS'(k)) begin
        read_data = acc[k][ACC_BITS-1 -: CSR_DATA_BITS];
      end
    end
    if (request_addr == ADDR_LEVEL) begin
      read_data = level;
    end
    if (request_addr == ADDR_ERR_THRESH) begin
      read_data = CSR_DATA_BITS'(err_thresh);
    end
    if (request_addr == ADDR_STATUS) begin
      read_data = status;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      csr_rvalid <= 1'b0;
    end else begin
      csr_rvalid <= read_strobe;
    end
  end

  // Read data is zero outside the cycle after a read, so its register is
  // clocked only to load a read and to clear it again.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reset | read_strobe | csr_rvalid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      csr_rdata <= '0;
    end else begin
      csr_rdata <= read_strobe ? read_data : '0;
    end
  end

endmodule
