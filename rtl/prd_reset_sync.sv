// =====================================================================
// prd_reset_sync.sv   Reset synchronizer with test bypass
// =====================================================================

module prd_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic synced_n
);

  // These are the only registers with an asynchronous clear. Assertion
  // is immediate and release takes two edges.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign synced_n = test_mode ? reset_n : stage2;

endmodule
