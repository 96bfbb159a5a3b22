// ----------------------------------------------------------------------
// ffe_array.sv: eight-lane equalizer array top
// ----------------------------------------------------------------------

module ffe_array (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] adc_data_0,
  input  logic        adc_valid_0,
  input  logic [23:0] adc_data_1,
  input  logic        adc_valid_1,
  input  logic [23:0] adc_data_2,
  input  logic        adc_valid_2,
  input  logic [23:0] adc_data_3,
  input  logic        adc_valid_3,
  input  logic [23:0] adc_data_4,
  input  logic        adc_valid_4,
  input  logic [23:0] adc_data_5,
  input  logic        adc_valid_5,
  input  logic [23:0] adc_data_6,
  input  logic        adc_valid_6,
  input  logic [23:0] adc_data_7,
  input  logic        adc_valid_7,

  output logic [31:0] pcs_data,
  output logic [7:0]  pcs_valid,

  input  logic [15:0] cfg_rx_data,
  input  logic        cfg_rx_first,
  input  logic        cfg_rx_last,
  input  logic        cfg_rx_valid,
  output logic        cfg_rx_ready,
  output logic [15:0] cfg_tx_data,
  output logic        cfg_tx_first,
  output logic        cfg_tx_last,
  output logic        cfg_tx_valid,
  input  logic        cfg_tx_ready,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // ----------------------------------------------------------------------
  // Clock and reset
  // ----------------------------------------------------------------------

  logic core_clk;
  logic rst_sync_n;
  logic reset;

  clock_mux u_clock_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // Top reset register
  always_ff @(posedge core_clk) begin
    reset <= !rst_sync_n;
  end

  // ----------------------------------------------------------------------
  // Lane signals
  // ----------------------------------------------------------------------

  logic        tile_rst_n [8];
  logic [3:0]  dec_data [8];
  logic        dec_valid [8];
  logic [9:0]  err_abs [8];
  logic [3:0]  err_over [8];
  logic        err_valid [8];
  logic        csr_valid [8];
  logic        csr_write [8];
  logic [5:0]  csr_addr [8];
  logic [15:0] csr_wdata [8];
  logic [15:0] csr_rdata [8];
  logic        csr_rvalid [8];
  logic        tile_adapt_enable [8];
  logic        tile_adapt_load [8];
  logic [3:0]  tile_adapt_shift [8];

  logic [3:0]  decision_data [8];
  logic [7:0]  decision_valid;
  logic [9:0]  error_abs [8];
  logic [7:0]  error_valid;
  logic [15:0] lane_read_data [8];
  logic [7:0]  lane_read_valid;
  logic [15:0] stats_read_data [8];
  logic [7:0]  stats_read_valid;

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------

  logic [7:0]  request_lane;
  logic [7:0]  request_stats;
  logic        request_top;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [15:0] request_wdata;
  logic [15:0] top_read_data;
  logic        top_read_valid;

  logic [7:0]  command_valid;
  logic [1:0]  command;
  logic [7:0]  stats_enable;
  logic [3:0]  train_shift;
  logic [3:0]  track_shift;
  logic [9:0]  track_thresh;
  logic [2:0]  align_delay [8];

  logic [1:0]  adapt_state [8];
  logic [7:0]  adapt_enable;
  logic [7:0]  adapt_load;
  logic [3:0]  adapt_shift [8];

  cfg_stream_decoder u_decoder (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .cfg_rx_data      (cfg_rx_data),
    .cfg_rx_first     (cfg_rx_first),
    .cfg_rx_last      (cfg_rx_last),
    .cfg_rx_valid     (cfg_rx_valid),
    .cfg_rx_ready     (cfg_rx_ready),
    .cfg_tx_data      (cfg_tx_data),
    .cfg_tx_first     (cfg_tx_first),
    .cfg_tx_last      (cfg_tx_last),
    .cfg_tx_valid     (cfg_tx_valid),
    .cfg_tx_ready     (cfg_tx_ready),
    .request_lane     (request_lane),
    .request_stats    (request_stats),
    .request_top      (request_top),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .top_read_data    (top_read_data),
    .top_read_valid   (top_read_valid),
    .stats_read_data  (stats_read_data),
    .stats_read_valid (stats_read_valid),
    .lane_read_data   (lane_read_data),
    .lane_read_valid  (lane_read_valid)
  );

  cfg_top_regs u_top_regs (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .request_top   (request_top),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .read_data     (top_read_data),
    .read_valid    (top_read_valid),
    .adapt_state   (adapt_state),
    .command_valid (command_valid),
    .command       (command),
    .stats_enable  (stats_enable),
    .train_shift   (train_shift),
    .track_shift   (track_shift),
    .track_thresh  (track_thresh),
    .align_delay   (align_delay)
  );

  // ----------------------------------------------------------------------
  // Adaptation and PCS output
  // ----------------------------------------------------------------------

  adapt_supervisor u_supervisor (
    .clk           (core_clk),
    .reset         (reset),
    .command_valid (command_valid),
    .command       (command),
    .train_shift   (train_shift),
    .track_shift   (track_shift),
    .track_thresh  (track_thresh),
    .error_abs     (error_abs),
    .error_valid   (error_valid),
    .adapt_state   (adapt_state),
    .adapt_enable  (adapt_enable),
    .adapt_load    (adapt_load),
    .adapt_shift   (adapt_shift)
  );

  pcs_aligner u_aligner (
    .clk            (core_clk),
    .reset          (reset),
    .decision_data  (decision_data),
    .decision_valid (decision_valid),
    .align_delay    (align_delay),
    .pcs_data       (pcs_data),
    .pcs_valid      (pcs_valid)
  );

  // ----------------------------------------------------------------------
  // Spine registers under the tiles
  // ----------------------------------------------------------------------

  lane_spine u_spine0 (
    .clk               (core_clk),
    .reset             (reset),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .tile_rst_n        (tile_rst_n[0]),
    .dec_data          (dec_data[0]),
    .dec_valid         (dec_valid[0]),
    .err_abs           (err_abs[0]),
    .err_over          (err_over[0]),
    .err_valid         (err_valid[0]),
    .csr_valid         (csr_valid[0]),
    .csr_write         (csr_write[0]),
    .csr_addr          (csr_addr[0]),
    .csr_wdata         (csr_wdata[0]),
    .csr_rdata         (csr_rdata[0]),
    .csr_rvalid        (csr_rvalid[0]),
    .adapt_enable      (tile_adapt_enable[0]),
    .adapt_load        (tile_adapt_load[0]),
    .adapt_shift       (tile_adapt_shift[0]),
    .decision_data     (decision_data[0]),
    .decision_valid    (decision_valid[0]),
    .error_abs         (error_abs[0]),
    .error_valid       (error_valid[0]),
    .request_lane      (request_lane[0]),
    .request_stats     (request_stats[0]),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .lane_read_data    (lane_read_data[0]),
    .lane_read_valid   (lane_read_valid[0]),
    .stats_read_data   (stats_read_data[0]),
    .stats_read_valid  (stats_read_valid[0]),
    .stats_enable      (stats_enable[0]),
    .supervisor_enable (adapt_enable[0]),
    .supervisor_load   (adapt_load[0]),
    .supervisor_shift  (adapt_shift[0])
  );

  lane_spine u_spine1 (
    .clk               (core_clk),
    .reset             (reset),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .tile_rst_n        (tile_rst_n[1]),
    .dec_data          (dec_data[1]),
    .dec_valid         (dec_valid[1]),
    .err_abs           (err_abs[1]),
    .err_over          (err_over[1]),
    .err_valid         (err_valid[1]),
    .csr_valid         (csr_valid[1]),
    .csr_write         (csr_write[1]),
    .csr_addr          (csr_addr[1]),
    .csr_wdata         (csr_wdata[1]),
    .csr_rdata         (csr_rdata[1]),
    .csr_rvalid        (csr_rvalid[1]),
    .adapt_enable      (tile_adapt_enable[1]),
    .adapt_load        (tile_adapt_load[1]),
    .adapt_shift       (tile_adapt_shift[1]),
    .decision_data     (decision_data[1]),
    .decision_valid    (decision_valid[1]),
    .error_abs         (error_abs[1]),
    .error_valid       (error_valid[1]),
    .request_lane      (request_lane[1]),
    .request_stats     (request_stats[1]),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .lane_read_data    (lane_read_data[1]),
    .lane_read_valid   (lane_read_valid[1]),
    .stats_read_data   (stats_read_data[1]),
    .stats_read_valid  (stats_read_valid[1]),
    .stats_enable      (stats_enable[1]),
    .supervisor_enable (adapt_enable[1]),
    .supervisor_load   (adapt_load[1]),
    .supervisor_shift  (adapt_shift[1])
  );

  lane_spine u_spine2 (
    .clk               (core_clk),
    .reset             (reset),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .tile_rst_n        (tile_rst_n[2]),
    .dec_data          (dec_data[2]),
    .dec_valid         (dec_valid[2]),
    .err_abs           (err_abs[2]),
    .err_over          (err_over[2]),
    .err_valid         (err_valid[2]),
    .csr_valid         (csr_valid[2]),
    .csr_write         (csr_write[2]),
    .csr_addr          (csr_addr[2]),
    .csr_wdata         (csr_wdata[2]),
    .csr_rdata         (csr_rdata[2]),
    .csr_rvalid        (csr_rvalid[2]),
    .adapt_enable      (tile_adapt_enable[2]),
    .adapt_load        (tile_adapt_load[2]),
    .adapt_shift       (tile_adapt_shift[2]),
    .decision_data     (decision_data[2]),
    .decision_valid    (decision_valid[2]),
    .error_abs         (error_abs[2]),
    .error_valid       (error_valid[2]),
    .request_lane      (request_lane[2]),
    .request_stats     (request_stats[2]),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .lane_read_data    (lane_read_data[2]),
    .lane_read_valid   (lane_read_valid[2]),
    .stats_read_data   (stats_read_data[2]),
    .stats_read_valid  (stats_read_valid[2]),
    .stats_enable      (stats_enable[2]),
    .supervisor_enable (adapt_enable[2]),
    .supervisor_load   (adapt_load[2]),
    .supervisor_shift  (adapt_shift[2])
  );

  lane_spine u_spine3 (
    .clk               (core_clk),
    .reset             (reset),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .tile_rst_n        (tile_rst_n[3]),
    .dec_data          (dec_data[3]),
    .dec_valid         (dec_valid[3]),
    .err_abs           (err_abs[3]),
    .err_over          (err_over[3]),
    .err_valid         (err_valid[3]),
    .csr_valid         (csr_valid[3]),
    .csr_write         (csr_write[3]),
    .csr_addr          (csr_addr[3]),
    .csr_wdata         (csr_wdata[3]),
    .csr_rdata         (csr_rdata[3]),
    .csr_rvalid        (csr_rvalid[3]),
    .adapt_enable      (tile_adapt_enable[3]),
    .adapt_load        (tile_adapt_load[3]),
    .adapt_shift       (tile_adapt_shift[3]),
    .decision_data     (decision_data[3]),
    .decision_valid    (decision_valid[3]),
    .error_abs         (error_abs[3]),
    .error_valid       (error_valid[3]),
    .request_lane      (request_lane[3]),
    .request_stats     (request_stats[3]),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .lane_read_data    (lane_read_data[3]),
    .lane_read_valid   (lane_read_valid[3]),
    .stats_read_data   (stats_read_data[3]),
    .stats_read_valid  (stats_read_valid[3]),
    .stats_enable      (stats_enable[3]),
    .supervisor_enable (adapt_enable[3]),
    .supervisor_load   (adapt_load[3]),
    .supervisor_shift  (adapt_shift[3])
  );

  lane_spine u_spine4 (
    .clk               (core_clk),
    .reset             (reset),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .tile_rst_n        (tile_rst_n[4]),
    .dec_data          (dec_data[4]),
    .dec_valid         (dec_valid[4]),
    .err_abs           (err_abs[4]),
    .err_over          (err_over[4]),
    .err_valid         (err_valid[4]),
    .csr_valid         (csr_valid[4]),
    .csr_write         (csr_write[4]),
    .csr_addr          (csr_addr[4]),
    .csr_wdata         (csr_wdata[4]),
    .csr_rdata         (csr_rdata[4]),
    .csr_rvalid        (csr_rvalid[4]),
    .adapt_enable      (tile_adapt_enable[4]),
    .adapt_load        (tile_adapt_load[4]),
    .adapt_shift       (tile_adapt_shift[4]),
    .decision_data     (decision_data[4]),
    .decision_valid    (decision_valid[4]),
    .error_abs         (error_abs[4]),
    .error_valid       (error_valid[4]),
    .request_lane      (request_lane[4]),
    .request_stats     (request_stats[4]),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .lane_read_data    (lane_read_data[4]),
    .lane_read_valid   (lane_read_valid[4]),
    .stats_read_data   (stats_read_data[4]),
    .stats_read_valid  (stats_read_valid[4]),
    .stats_enable      (stats_enable[4]),
    .supervisor_enable (adapt_enable[4]),
    .supervisor_load   (adapt_load[4]),
    .supervisor_shift  (adapt_shift[4])
  );

  lane_spine u_spine5 (
    .clk               (core_clk),
    .reset             (reset),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .tile_rst_n        (tile_rst_n[5]),
    .dec_data          (dec_data[5]),
    .dec_valid         (dec_valid[5]),
    .err_abs           (err_abs[5]),
    .err_over          (err_over[5]),
    .err_valid         (err_valid[5]),
    .csr_valid         (csr_valid[5]),
    .csr_write         (csr_write[5]),
    .csr_addr          (csr_addr[5]),
    .csr_wdata         (csr_wdata[5]),
    .csr_rdata         (csr_rdata[5]),
    .csr_rvalid        (csr_rvalid[5]),
    .adapt_enable      (tile_adapt_enable[5]),
    .adapt_load        (tile_adapt_load[5]),
    .adapt_shift       (tile_adapt_shift[5]),
    .decision_data     (decision_data[5]),
    .decision_valid    (decision_valid[5]),
    .error_abs         (error_abs[5]),
    .error_valid       (error_valid[5]),
    .request_lane      (request_lane[5]),
    .request_stats     (request_stats[5]),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .lane_read_data    (lane_read_data[5]),
    .lane_read_valid   (lane_read_valid[5]),
    .stats_read_data   (stats_read_data[5]),
    .stats_read_valid  (stats_read_valid[5]),
    .stats_enable      (stats_enable[5]),
    .supervisor_enable (adapt_enable[5]),
    .supervisor_load   (adapt_load[5]),
    .supervisor_shift  (adapt_shift[5])
  );

  lane_spine u_spine6 (
    .clk               (core_clk),
    .reset             (reset),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .tile_rst_n        (tile_rst_n[6]),
    .dec_data          (dec_data[6]),
    .dec_valid         (dec_valid[6]),
    .err_abs           (err_abs[6]),
    .err_over          (err_over[6]),
    .err_valid         (err_valid[6]),
    .csr_valid         (csr_valid[6]),
    .csr_write         (csr_write[6]),
    .csr_addr          (csr_addr[6]),
    .csr_wdata         (csr_wdata[6]),
    .csr_rdata         (csr_rdata[6]),
    .csr_rvalid        (csr_rvalid[6]),
    .adapt_enable      (tile_adapt_enable[6]),
    .adapt_load        (tile_adapt_load[6]),
    .adapt_shift       (tile_adapt_shift[6]),
    .decision_data     (decision_data[6]),
    .decision_valid    (decision_valid[6]),
    .error_abs         (error_abs[6]),
    .error_valid       (error_valid[6]),
    .request_lane      (request_lane[6]),
    .request_stats     (request_stats[6]),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .lane_read_data    (lane_read_data[6]),
    .lane_read_valid   (lane_read_valid[6]),
    .stats_read_data   (stats_read_data[6]),
    .stats_read_valid  (stats_read_valid[6]),
    .stats_enable      (stats_enable[6]),
    .supervisor_enable (adapt_enable[6]),
    .supervisor_load   (adapt_load[6]),
    .supervisor_shift  (adapt_shift[6])
  );

  lane_spine u_spine7 (
    .clk               (core_clk),
    .reset             (reset),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .tile_rst_n        (tile_rst_n[7]),
    .dec_data          (dec_data[7]),
    .dec_valid         (dec_valid[7]),
    .err_abs           (err_abs[7]),
    .err_over          (err_over[7]),
    .err_valid         (err_valid[7]),
    .csr_valid         (csr_valid[7]),
    .csr_write         (csr_write[7]),
    .csr_addr          (csr_addr[7]),
    .csr_wdata         (csr_wdata[7]),
    .csr_rdata         (csr_rdata[7]),
    .csr_rvalid        (csr_rvalid[7]),
    .adapt_enable      (tile_adapt_enable[7]),
    .adapt_load        (tile_adapt_load[7]),
    .adapt_shift       (tile_adapt_shift[7]),
    .decision_data     (decision_data[7]),
    .decision_valid    (decision_valid[7]),
    .error_abs         (error_abs[7]),
    .error_valid       (error_valid[7]),
    .request_lane      (request_lane[7]),
    .request_stats     (request_stats[7]),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .lane_read_data    (lane_read_data[7]),
    .lane_read_valid   (lane_read_valid[7]),
    .stats_read_data   (stats_read_data[7]),
    .stats_read_valid  (stats_read_valid[7]),
    .stats_enable      (stats_enable[7]),
    .supervisor_enable (adapt_enable[7]),
    .supervisor_load   (adapt_load[7]),
    .supervisor_shift  (adapt_shift[7])
  );

  // ----------------------------------------------------------------------
  // Lane tiles
  // ----------------------------------------------------------------------

  ffe_lane u_lane0 (
    .clk          (core_clk),
    .rst_n        (tile_rst_n[0]),
    .adc_data     (adc_data_0),
    .adc_valid    (adc_valid_0),
    .dec_data     (dec_data[0]),
    .dec_valid    (dec_valid[0]),
    .err_abs      (err_abs[0]),
    .err_over     (err_over[0]),
    .err_valid    (err_valid[0]),
    .csr_valid    (csr_valid[0]),
    .csr_write    (csr_write[0]),
    .csr_addr     (csr_addr[0]),
    .csr_wdata    (csr_wdata[0]),
    .csr_rdata    (csr_rdata[0]),
    .csr_rvalid   (csr_rvalid[0]),
    .adapt_enable (tile_adapt_enable[0]),
    .adapt_load   (tile_adapt_load[0]),
    .adapt_shift  (tile_adapt_shift[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  ffe_lane u_lane1 (
    .clk          (core_clk),
    .rst_n        (tile_rst_n[1]),
    .adc_data     (adc_data_1),
    .adc_valid    (adc_valid_1),
    .dec_data     (dec_data[1]),
    .dec_valid    (dec_valid[1]),
    .err_abs      (err_abs[1]),
    .err_over     (err_over[1]),
    .err_valid    (err_valid[1]),
    .csr_valid    (csr_valid[1]),
    .csr_write    (csr_write[1]),
    .csr_addr     (csr_addr[1]),
    .csr_wdata    (csr_wdata[1]),
    .csr_rdata    (csr_rdata[1]),
    .csr_rvalid   (csr_rvalid[1]),
    .adapt_enable (tile_adapt_enable[1]),
    .adapt_load   (tile_adapt_load[1]),
    .adapt_shift  (tile_adapt_shift[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  ffe_lane u_lane2 (
    .clk          (core_clk),
    .rst_n        (tile_rst_n[2]),
    .adc_data     (adc_data_2),
    .adc_valid    (adc_valid_2),
    .dec_data     (dec_data[2]),
    .dec_valid    (dec_valid[2]),
    .err_abs      (err_abs[2]),
    .err_over     (err_over[2]),
    .err_valid    (err_valid[2]),
    .csr_valid    (csr_valid[2]),
    .csr_write    (csr_write[2]),
    .csr_addr     (csr_addr[2]),
    .csr_wdata    (csr_wdata[2]),
    .csr_rdata    (csr_rdata[2]),
    .csr_rvalid   (csr_rvalid[2]),
    .adapt_enable (tile_adapt_enable[2]),
    .adapt_load   (tile_adapt_load[2]),
    .adapt_shift  (tile_adapt_shift[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  ffe_lane u_lane3 (
    .clk          (core_clk),
    .rst_n        (tile_rst_n[3]),
    .adc_data     (adc_data_3),
    .adc_valid    (adc_valid_3),
    .dec_data     (dec_data[3]),
    .dec_valid    (dec_valid[3]),
    .err_abs      (err_abs[3]),
    .err_over     (err_over[3]),
    .err_valid    (err_valid[3]),
    .csr_valid    (csr_valid[3]),
    .csr_write    (csr_write[3]),
    .csr_addr     (csr_addr[3]),
    .csr_wdata    (csr_wdata[3]),
    .csr_rdata    (csr_rdata[3]),
    .csr_rvalid   (csr_rvalid[3]),
    .adapt_enable (tile_adapt_enable[3]),
    .adapt_load   (tile_adapt_load[3]),
    .adapt_shift  (tile_adapt_shift[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  ffe_lane u_lane4 (
    .clk          (core_clk),
    .rst_n        (tile_rst_n[4]),
    .adc_data     (adc_data_4),
    .adc_valid    (adc_valid_4),
    .dec_data     (dec_data[4]),
    .dec_valid    (dec_valid[4]),
    .err_abs      (err_abs[4]),
    .err_over     (err_over[4]),
    .err_valid    (err_valid[4]),
    .csr_valid    (csr_valid[4]),
    .csr_write    (csr_write[4]),
    .csr_addr     (csr_addr[4]),
    .csr_wdata    (csr_wdata[4]),
    .csr_rdata    (csr_rdata[4]),
    .csr_rvalid   (csr_rvalid[4]),
    .adapt_enable (tile_adapt_enable[4]),
    .adapt_load   (tile_adapt_load[4]),
    .adapt_shift  (tile_adapt_shift[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8])
  );

  ffe_lane u_lane5 (
    .clk          (core_clk),
    .rst_n        (tile_rst_n[5]),
    .adc_data     (adc_data_5),
    .adc_valid    (adc_valid_5),
    .dec_data     (dec_data[5]),
    .dec_valid    (dec_valid[5]),
    .err_abs      (err_abs[5]),
    .err_over     (err_over[5]),
    .err_valid    (err_valid[5]),
    .csr_valid    (csr_valid[5]),
    .csr_write    (csr_write[5]),
    .csr_addr     (csr_addr[5]),
    .csr_wdata    (csr_wdata[5]),
    .csr_rdata    (csr_rdata[5]),
    .csr_rvalid   (csr_rvalid[5]),
    .adapt_enable (tile_adapt_enable[5]),
    .adapt_load   (tile_adapt_load[5]),
    .adapt_shift  (tile_adapt_shift[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10])
  );

  ffe_lane u_lane6 (
    .clk          (core_clk),
    .rst_n        (tile_rst_n[6]),
    .adc_data     (adc_data_6),
    .adc_valid    (adc_valid_6),
    .dec_data     (dec_data[6]),
    .dec_valid    (dec_valid[6]),
    .err_abs      (err_abs[6]),
    .err_over     (err_over[6]),
    .err_valid    (err_valid[6]),
    .csr_valid    (csr_valid[6]),
    .csr_write    (csr_write[6]),
    .csr_addr     (csr_addr[6]),
    .csr_wdata    (csr_wdata[6]),
    .csr_rdata    (csr_rdata[6]),
    .csr_rvalid   (csr_rvalid[6]),
    .adapt_enable (tile_adapt_enable[6]),
    .adapt_load   (tile_adapt_load[6]),
    .adapt_shift  (tile_adapt_shift[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12])
  );

  ffe_lane u_lane7 (
    .clk          (core_clk),
    .rst_n        (tile_rst_n[7]),
    .adc_data     (adc_data_7),
    .adc_valid    (adc_valid_7),
    .dec_data     (dec_data[7]),
    .dec_valid    (dec_valid[7]),
    .err_abs      (err_abs[7]),
    .err_over     (err_over[7]),
    .err_valid    (err_valid[7]),
    .csr_valid    (csr_valid[7]),
    .csr_write    (csr_write[7]),
    .csr_addr     (csr_addr[7]),
    .csr_wdata    (csr_wdata[7]),
    .csr_rdata    (csr_rdata[7]),
    .csr_rvalid   (csr_rvalid[7]),
    .adapt_enable (tile_adapt_enable[7]),
    .adapt_load   (tile_adapt_load[7]),
    .adapt_shift  (tile_adapt_shift[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[17:16] = 2'b00;

endmodule
