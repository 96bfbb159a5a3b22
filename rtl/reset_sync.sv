// ----------------------------------------------------------------------
// reset_sync.sv: two-flop synchronizer of rst_n
// ----------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage;

  // These two flops are the only ones with an asynchronous reset, and they
  // stay off the scan chains because the kit's scan flops have none.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage      <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      stage      <= 1'b1;
      rst_sync_n <= stage;
    end
  end

endmodule
