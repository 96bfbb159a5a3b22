// ----------------------------------------------------------------------
// cfg_rx_buffer.sv: two-word skid buffer of request words
// ----------------------------------------------------------------------

// The newest word lands in a register of its own, straight from the pins,
// and moves into the two stored entries one clock later. Only the reset
// lies between a request pin and a register input, and the entries and
// their count are chosen from registers. Ready is decoded from the count
// of words held, from the first edge after reset on, as a registered ready
// of the next count would be, and from the top reset register: ready is 0
// after every edge after which the top logic is in reset at the next edge,
// so that no word is taken at an edge at which the buffer is reset
// (specification, section 5). The one register that orders the reset also
// closes the port, so the two can never disagree on the edge.

module cfg_rx_buffer (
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

  logic [17:0] land_entry;
  logic        land_valid;
  logic [17:0] older_entry;
  logic [17:0] newer_entry;
  logic [1:0]  stored;
  logic        running;

  logic [17:0] head_entry;
  logic [1:0]  stored_next;
  logic        older_load;
  logic [17:0] older_next;
  logic        newer_load;
  logic [17:0] newer_next;

  // Head: the oldest stored word, else the landed one
  assign head_entry = stored != 2'd0 ? older_entry : land_entry;
  assign head_valid = stored != 2'd0 || land_valid;

  // Stored words after this edge: all that are held, less the popped head
  assign stored_next = stored + {1'b0, land_valid} - {1'b0, head_pop};

  // The older entry takes the next word in line after a pop, and the landed
  // word when nothing is stored; the newer entry takes the landed word
  // behind one stored word.
  assign older_load = head_pop ? stored == 2'd2 || (stored == 2'd1 && land_valid)
                               : stored == 2'd0 && land_valid;
  assign older_next = head_pop && stored == 2'd2 ? newer_entry : land_entry;
  assign newer_load = land_valid && (head_pop ? stored == 2'd2 : stored == 2'd1);
  assign newer_next = land_entry;

  // Ready while fewer than two words are held and no reset is due
  assign rx_ready = running && !reset && !(stored == 2'd2 || (stored == 2'd1 && land_valid));

  always_ff @(posedge clk) begin
    if (reset) begin
      land_entry  <= '0;
      land_valid  <= 1'b0;
      older_entry <= '0;
      newer_entry <= '0;
      stored      <= '0;
      running     <= 1'b0;
    end else begin
      land_entry <= {rx_first, rx_last, rx_data};
      land_valid <= rx_valid && rx_ready;
      if (older_load)
        older_entry <= older_next;
      if (newer_load)
        newer_entry <= newer_next;
      stored  <= stored_next;
      running <= 1'b1;
    end
  end

  assign head_first = head_entry[17];
  assign head_last  = head_entry[16];
  assign head_data  = head_entry[15:0];

endmodule
