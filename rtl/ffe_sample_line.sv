// ----------------------------------------------------------------------
// ffe_sample_line.sv: input register, sample history and sign window
// ----------------------------------------------------------------------

module ffe_sample_line
  import ffe_pkg::*;
(
  input  logic                          clk,
  input  logic                          sign_clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic [PHASES*SAMPLE_BITS-1:0] adc_data,
  input  logic                          adc_valid,
  output sample_t [WIN-1:0]             window,
  output logic                          window_valid,
  output logic                          window_filled,
  output logic [WIN-1:0]                window_sign
);

  sample_t [PHASES-1:0] word;
  logic                 word_valid;
  sample_t [HIST-1:0]   history;
  logic [FILL_BITS-1:0] fill_count;
  logic                 word_clk;
  logic                 history_clk;

  // Input register, written on a valid word
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (reset | adc_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (reset) begin
      word <= '0;
    end else begin
      word <= adc_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= adc_valid;
    end
  end

  // Oldest sample at index 0
  assign window = {word, history};

  // History, shifted on a valid word
  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (reset | word_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (reset) begin
      history <= '0;
    end else begin
      history <= window[WIN-1:PHASES];
    end
  end

  // Fill count
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_count <= '0;
    end else if (word_valid && !window_filled) begin
      fill_count <= fill_count + 1'b1;
    end
  end

  assign window_filled = (fill_count == FILL_BITS'(FILL_WORDS));
  assign window_valid  = word_valid & window_filled;

  // Sign window, edge 1
  always_ff @(posedge sign_clk) begin
    if (reset) begin
      window_sign <= '0;
    end else begin
      for (int j = 0; j < WIN; j++) begin
        window_sign[j] <= window[j][SAMPLE_BITS-1];
      end
    end
  end

endmodule
