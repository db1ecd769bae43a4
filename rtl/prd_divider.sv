// =====================================================================
// prd_divider.sv   Restoring divider shared by fit and decision
// =====================================================================

module prd_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        short_quotient,
  input  logic [32:0] dividend,
  input  logic [30:0] divisor,
  output logic [8:0]  quotient,
  output logic [33:0] remainder
);

  // -------------------------------------------------------------------
  // Steps
  // -------------------------------------------------------------------
  // A long division gives 9 quotient bits and a short one 4. The caller
  // keeps the dividend below the divisor times 2^9 or 2^4. Results are
  // valid 10 or 5 cycles after start and hold until the next start.

  logic [3:0]  steps_left;
  logic [33:0] shifted_divisor;
  logic [34:0] difference;

  assign difference = 35'(remainder) - 35'(shifted_divisor);

  always_ff @(posedge clk) begin
    if (rst) begin
      steps_left <= 4'd0;
    end else if (start) begin
      steps_left <= short_quotient ? 4'd4 : 4'd9;
    end else if (steps_left != 4'd0) begin
      steps_left <= steps_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder       <= 34'(dividend);
      shifted_divisor <= short_quotient ? (34'(divisor) << 3) : (34'(divisor) << 8);
      quotient        <= 9'd0;
    end else if (steps_left != 4'd0) begin
      if (!difference[34]) begin
        remainder <= difference[33:0];
      end
      quotient        <= {quotient[7:0], !difference[34]};
      shifted_divisor <= shifted_divisor >> 1;
    end
  end

endmodule
