// ----------------------------------------------------------------------
// cfg_rx_buffer_r12.sv: release 1.2 receive buffer, proof reference
// ----------------------------------------------------------------------

// Release 1.2's cfg_rx_buffer (commit 813eba5) under a new name, kept as
// the reference of the equivalence proof of the receive buffer. make
// cfg-proof compares it with that commit where the history is present.

module cfg_rx_buffer_r12 (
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

  logic [17:0] incoming;
  logic [17:0] head_entry;
  logic [17:0] tail_entry;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;

  assign incoming = {rx_first, rx_last, rx_data};
  assign push     = rx_valid && rx_ready;

  always_comb begin
    count_next = count;
    if (push && !head_pop)
      count_next = count + 2'd1;
    else if (head_pop && !push)
      count_next = count - 2'd1;
  end

  // Entries and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      head_entry <= '0;
      tail_entry <= '0;
      count      <= '0;
      rx_ready   <= 1'b0;
    end else begin
      if (head_pop && count == 2'd2)
        head_entry <= tail_entry;
      else if (push && (count == 2'd0 || head_pop))
        head_entry <= incoming;

      if (push && count == 2'd1 && !head_pop)
        tail_entry <= incoming;

      count    <= count_next;
      rx_ready <= count_next != 2'd2;
    end
  end

  assign head_first = head_entry[17];
  assign head_last  = head_entry[16];
  assign head_data  = head_entry[15:0];
  assign head_valid = count != 2'd0;

endmodule
