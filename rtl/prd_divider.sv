// =====================================================================
// prd_divider.sv   Restoring divider of the fractional delay
// =====================================================================

module prd_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [32:0] dividend,
  input  logic [30:0] divisor,
  output logic [3:0]  quotient
);

  // -------------------------------------------------------------------
  // Steps
  // -------------------------------------------------------------------
  // A division gives 4 quotient bits, and the caller keeps the dividend
  // below the divisor times 2^4. The quotient is valid 5 cycles after
  // start and holds until the next start.

  logic [2:0]  steps_left;
  logic [33:0] remainder;
  logic [33:0] shifted_divisor;
  logic [34:0] difference;

  assign difference = 35'(remainder) - 35'(shifted_divisor);

  always_ff @(posedge clk) begin
    if (rst) begin
      steps_left <= 3'd0;
    end else if (start) begin
      steps_left <= 3'd4;
    end else if (steps_left != 3'd0) begin
      steps_left <= steps_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder       <= 34'(dividend);
      shifted_divisor <= 34'(divisor) << 3;
      quotient        <= 4'd0;
    end else if (steps_left != 3'd0) begin
      if (!difference[34]) begin
        remainder <= difference[33:0];
      end
      quotient        <= {quotient[2:0], !difference[34]};
      shifted_divisor <= shifted_divisor >> 1;
    end
  end

endmodule
