// ----------------------------------------------------------------------
// err_stats.sv: error counters and snapshot of one lane
// ----------------------------------------------------------------------

module err_stats (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        stats_enable,

  input  logic [9:0]  error_abs,
  input  logic [3:0]  error_over,
  input  logic        error_valid,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [2:0]  access_field,
  output logic [15:0] read_data,
  output logic        read_valid
);

  logic        clear;
  logic        snapshot;
  logic        access_read;

  assign access_read = access_valid && !access_write;
  assign clear       = access_valid && access_write && access_field == 3'd0;
  assign snapshot    = access_read && access_field == 3'd0;

  // ----------------------------------------------------------------------
  // Live counters
  // ----------------------------------------------------------------------

  logic        gate_enable;
  logic        counter_clk;
  logic [31:0] words;
  logic [31:0] error_sum;
  logic [15:0] over_count;
  logic [2:0]  over_bits;
  logic [16:0] over_next;

  assign gate_enable = reset || clear || (stats_enable && error_valid);

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  assign over_bits = 3'(error_over[0]) + 3'(error_over[1]) + 3'(error_over[2]) + 3'(error_over[3]);
  assign over_next = {1'b0, over_count} + {14'd0, over_bits};

  // A clear wins over an error word at the same edge.
  always_ff @(posedge counter_clk) begin
    if (reset || clear) begin
      words      <= '0;
      error_sum  <= '0;
      over_count <= '0;
    end else begin
      words      <= words + 32'd1;
      error_sum  <= error_sum + {22'd0, error_abs};
      over_count <= over_next[16] ? 16'hFFFF : over_next[15:0];
    end
  end

  // ----------------------------------------------------------------------
  // Snapshot
  // ----------------------------------------------------------------------

  // Only the high half of the word count is kept, because a WORDS_LO read
  // returns the live count at the snapshot edge.
  logic [15:0] snap_words_high;
  logic [31:0] snap_error_sum;
  logic [15:0] snap_over;
  logic        snap_clk;

  clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (reset || snapshot),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (reset) begin
      snap_words_high <= '0;
      snap_error_sum  <= '0;
      snap_over       <= '0;
    end else begin
      snap_words_high <= words[31:16];
      snap_error_sum  <= error_sum;
      snap_over       <= over_count;
    end
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access_read;
    end
  end

  logic        read_clk;

  // Read data is zero outside the cycle after a read
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reset || access_read || read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_data <= '0;
    end else begin
      read_data <= '0;
      if (access_read) begin
        case (access_field)
          3'd0: read_data <= words[15:0];
          3'd1: read_data <= snap_words_high;
          3'd2: read_data <= snap_error_sum[15:0];
          3'd3: read_data <= snap_error_sum[31:16];
          3'd4: read_data <= snap_over;
          default: ;
        endcase
      end
    end
  end

endmodule
