// ----------------------------------------------------------------------
// cfg_rx_view_r12.sv: release 1.2 receive buffer as the decoder sees it
// ----------------------------------------------------------------------

// The same view as cfg_rx_view, around release 1.2's buffer. Ready is
// release 1.2's with the top reset register added: 0 while reset is 1, so
// that no word is taken at an edge at which the buffer is reset
// (specification, section 5). All else is release 1.2's.

module cfg_rx_view_r12 (
  input  logic        clk,
  input  logic        reset,

  input  logic [15:0] rx_data,
  input  logic        rx_first,
  input  logic        rx_last,
  input  logic        rx_valid,
  output logic        rx_ready,

  output logic [15:0] head_data,
  output logic        head_first,
  output logic        head_last,
  output logic        head_valid,
  input  logic        head_pop
);

  logic [15:0] data;
  logic        first;
  logic        last;
  logic        release_ready;

  cfg_rx_buffer_r12 u_rx_buffer (
    .clk        (clk),
    .reset      (reset),
    .rx_data    (rx_data),
    .rx_first   (rx_first),
    .rx_last    (rx_last),
    .rx_valid   (rx_valid),
    .rx_ready   (release_ready),
    .head_data  (data),
    .head_first (first),
    .head_last  (last),
    .head_valid (head_valid),
    .head_pop   (head_pop && head_valid)
  );

  assign rx_ready   = release_ready && !reset;
  assign head_data  = head_valid ? data : '0;
  assign head_first = head_valid && first;
  assign head_last  = head_valid && last;

endmodule
