// ----------------------------------------------------------------------
// adapt_supervisor.sv: per-lane adaptation state and step selection
// ----------------------------------------------------------------------

module adapt_supervisor (
  input  logic       clk,
  input  logic       reset,

  input  logic [7:0] command_valid,
  input  logic [1:0] command,
  input  logic [3:0] train_shift,
  input  logic [3:0] track_shift,
  input  logic [9:0] track_thresh,

  input  logic [9:0] error_abs [8],
  input  logic [7:0] error_valid,

  output logic [1:0] adapt_state [8],
  output logic [7:0] adapt_enable,
  output logic [7:0] adapt_load,
  output logic [3:0] adapt_shift [8]
);

  localparam logic [1:0] FREEZE = 2'd0;
  localparam logic [1:0] PRESET = 2'd1;
  localparam logic [1:0] TRAIN  = 2'd2;
  localparam logic [1:0] TRACK  = 2'd3;

  localparam logic [1:0] COMMAND_START  = 2'd1;
  localparam logic [1:0] COMMAND_TRACK  = 2'd2;
  localparam logic [1:0] COMMAND_FREEZE = 2'd3;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane

    logic [9:0]  error_abs_in;
    logic        error_valid_in;
    logic [7:0]  window_count;
    logic [17:0] window_sum;
    logic [17:0] sum_base;
    logic [9:0]  error_term;
    logic        window_last;
    logic        window_full;
    logic        settled;
    logic [1:0]  state;

    assign window_last = error_valid_in && window_count == 8'd255;
    assign sum_base    = window_full ? '0 : window_sum;
    assign error_term  = error_valid_in ? error_abs_in : '0;
    assign settled     = window_sum[17:8] < track_thresh;

    always_ff @(posedge clk) begin
      if (reset) begin
        error_abs_in       <= '0;
        error_valid_in     <= 1'b0;
        window_count       <= '0;
        window_sum         <= '0;
        window_full        <= 1'b0;
        state              <= FREEZE;
        adapt_enable[lane] <= 1'b0;
        adapt_load[lane]   <= 1'b0;
        adapt_shift[lane]  <= '0;
      end else begin

        // Error word from the spine
        error_abs_in   <= error_abs[lane];
        error_valid_in <= error_valid[lane];

        // Training window
        if (state != TRAIN) begin
          window_count <= '0;
          window_sum   <= '0;
          window_full  <= 1'b0;
        end else begin
          window_count <= window_count + 8'(error_valid_in);
          window_sum   <= sum_base + {8'd0, error_term};
          window_full  <= window_last;
        end

        // A full window is judged one edge after its last word to keep the
        // adder and the compare in separate cycles.
        if (command_valid[lane] && command == COMMAND_START)
          state <= PRESET;
        else if (command_valid[lane] && command == COMMAND_TRACK)
          state <= TRACK;
        else if (command_valid[lane] && command == COMMAND_FREEZE)
          state <= FREEZE;
        else if (state == PRESET)
          state <= TRAIN;
        else if (state == TRAIN && window_full && settled)
          state <= TRACK;

        // Lane inputs
        adapt_enable[lane] <= state == TRAIN || state == TRACK;
        adapt_load[lane]   <= state == PRESET;
        adapt_shift[lane]  <= state == TRACK ? track_shift : train_shift;

      end
    end

    assign adapt_state[lane] = state;

  end

endmodule
