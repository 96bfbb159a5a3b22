// ----------------------------------------------------------------------
// lane_spine.sv: spine registers and statistics under one tile
// ----------------------------------------------------------------------

module lane_spine (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  // Tile side
  output logic        tile_rst_n,
  input  logic [3:0]  dec_data,
  input  logic        dec_valid,
  input  logic [9:0]  err_abs,
  input  logic [3:0]  err_over,
  input  logic        err_valid,
  output logic        csr_valid,
  output logic        csr_write,
  output logic [5:0]  csr_addr,
  output logic [15:0] csr_wdata,
  input  logic [15:0] csr_rdata,
  input  logic        csr_rvalid,
  output logic        adapt_enable,
  output logic        adapt_load,
  output logic [3:0]  adapt_shift,

  // Top side
  output logic [3:0]  decision_data,
  output logic        decision_valid,
  output logic [9:0]  error_abs,
  output logic        error_valid,
  input  logic        request_lane,
  input  logic        request_stats,
  input  logic        request_write,
  input  logic [5:0]  request_addr,
  input  logic [15:0] request_wdata,
  output logic [15:0] lane_read_data,
  output logic        lane_read_valid,
  output logic [15:0] stats_read_data,
  output logic        stats_read_valid,
  input  logic        stats_enable,
  input  logic        supervisor_enable,
  input  logic        supervisor_load,
  input  logic [3:0]  supervisor_shift
);

  logic [3:0] error_over;
  logic       stats_valid;

  // Tile reset register
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_sync_n;
  end

  // ----------------------------------------------------------------------
  // Spine registers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_data   <= '0;
      decision_valid  <= 1'b0;
      error_abs       <= '0;
      error_over      <= '0;
      error_valid     <= 1'b0;
      csr_valid       <= 1'b0;
      stats_valid     <= 1'b0;
      lane_read_valid <= 1'b0;
      adapt_enable    <= 1'b0;
      adapt_load      <= 1'b0;
      adapt_shift     <= '0;
    end else begin

      // Decisions and errors
      decision_data  <= dec_data;
      decision_valid <= dec_valid;
      error_abs      <= err_abs;
      error_over     <= err_over;
      error_valid    <= err_valid;

      // Register requests and returns
      csr_valid       <= request_lane;
      stats_valid     <= request_stats;
      lane_read_valid <= csr_rvalid;

      // Adaptation inputs
      adapt_enable <= supervisor_enable;
      adapt_load   <= supervisor_load;
      adapt_shift  <= supervisor_shift;

    end
  end

  // ----------------------------------------------------------------------
  // Statistics
  // ----------------------------------------------------------------------

  // The statistics take their accesses from the tile's request registers to
  // avoid a path from the decoder at the east end of the spine.
  // Requests and read data hold for many cycles, so each group is
  // clocked only when its input differs from it.
  logic request_clk;
  logic read_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (reset || ({request_write, request_addr, request_wdata} != {csr_write, csr_addr, csr_wdata})),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (reset) begin
      csr_write <= 1'b0;
      csr_addr  <= '0;
      csr_wdata <= '0;
    end else begin
      csr_write <= request_write;
      csr_addr  <= request_addr;
      csr_wdata <= request_wdata;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reset || (csr_rdata != lane_read_data)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      lane_read_data <= '0;
    end else begin
      lane_read_data <= csr_rdata;
    end
  end

  err_stats u_stats (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .stats_enable (stats_enable),
    .error_abs    (error_abs),
    .error_over   (error_over),
    .error_valid  (error_valid),
    .access_valid (stats_valid),
    .access_write (csr_write),
    .access_field (csr_addr[2:0]),
    .read_data    (stats_read_data),
    .read_valid   (stats_read_valid)
  );

endmodule
