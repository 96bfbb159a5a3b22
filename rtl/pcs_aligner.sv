// ----------------------------------------------------------------------
// pcs_aligner.sv: per-lane decision delay and PCS output registers
// ----------------------------------------------------------------------

module pcs_aligner (
  input  logic        clk,
  input  logic        reset,

  input  logic [3:0]  decision_data [8],
  input  logic [7:0]  decision_valid,
  input  logic [2:0]  align_delay [8],

  output logic [31:0] pcs_data,
  output logic [7:0]  pcs_valid
);

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane

    // Stage 0 is the input register and stage k holds the word k edges later.
    logic [4:0] stage [8];

    always_ff @(posedge clk) begin
      if (reset) begin
        for (int k = 0; k < 8; k++) begin
          stage[k] <= '0;
        end
        pcs_valid[lane]        <= 1'b0;
        pcs_data[4*lane +: 4]  <= '0;
      end else begin
        stage[0] <= {decision_valid[lane], decision_data[lane]};
        for (int k = 1; k < 8; k++) begin
          stage[k] <= stage[k-1];
        end
        {pcs_valid[lane], pcs_data[4*lane +: 4]} <= stage[align_delay[lane]];
      end
    end

  end

endmodule
