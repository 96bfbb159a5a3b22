// ----------------------------------------------------------------------
// cfg_rx_view.sv: receive buffer as the decoder sees it
// ----------------------------------------------------------------------

// The head word is held at 0 while head_valid is low, and a pop reaches
// the buffer only with a valid head, as in the decoder. The current buffer
// shows the pins' last word on an empty head, and neither buffer defines
// a pop of an empty head, so the proof compares the buffers through this
// view and cfg_rx_view_r12.

module cfg_rx_view (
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

  cfg_rx_buffer u_rx_buffer (
    .clk        (clk),
    .reset      (reset),
    .rx_data    (rx_data),
    .rx_first   (rx_first),
    .rx_last    (rx_last),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready),
    .head_data  (data),
    .head_first (first),
    .head_last  (last),
    .head_valid (head_valid),
    .head_pop   (head_pop && head_valid)
  );

  assign head_data  = head_valid ? data : '0;
  assign head_first = head_valid && first;
  assign head_last  = head_valid && last;

endmodule
