// =====================================================================
// prd_cancel_lane.sv   Template subtraction and power of one lane
// =====================================================================

module prd_cancel_lane #(
  parameter int ANTENNAS = 1
) (
  input  logic                            clk,
  input  logic                            template_phase,
  input  logic [2:0]                      template_component,
  input  logic [ANTENNAS-1:0][2:0][31:0]  gains,
  input  logic                            operand_load,
  input  logic [31:0]                     operand,
  input  logic signed [15:0]              kernel_real,
  input  logic signed [15:0]              kernel_imag,
  input  logic signed [16:0]              kernel_sum,
  input  logic [1:0]                      sample_slot,
  input  logic                            sample_phase,
  input  logic [ANTENNAS-1:0][127:0]      rdata,
  output logic [ANTENNAS-1:0][127:0]      wdata,
  output logic [31:0]                     sample,
  output logic [31:0]                     product,
  output logic [24:0]                     power
);

  // -------------------------------------------------------------------
  // Gain of the bin
  // -------------------------------------------------------------------
  // template_component is one-hot over the components -1, 0 and +1. A
  // bin with no component gets a zero gain, so its template is zero and
  // the sample is written back unchanged. Between sweeps the fit loads
  // its own operand here and uses the multiplier as a plain cmul.

  logic [2:0][31:0]   antenna_gains;
  logic [31:0]        gain_selected;
  logic [31:0]        gain_next;
  logic [31:0]        gain;
  logic signed [16:0] gain_sum;

  if (ANTENNAS == 2) begin : g_two
    assign antenna_gains = gains[template_phase];
  end else begin : g_one
    assign antenna_gains = gains[0];
  end

  always_comb begin
    gain_selected = 32'd0;
    for (int c = 0; c < 3; c++) begin
      if (template_component[c]) begin
        gain_selected = antenna_gains[c];
      end
    end
  end

  assign gain_next = operand_load ? operand : gain_selected;

  always_ff @(posedge clk) begin
    gain     <= gain_next;
    gain_sum <= 17'(signed'(gain_next[15:0])) + 17'(signed'(gain_next[31:16]));
  end

  // -------------------------------------------------------------------
  // Template multiply
  // -------------------------------------------------------------------
  // Three products: rr, ii and (gr + gi)(kr + ki), so the imaginary part
  // is the third less the first two.

  logic signed [15:0] gain_real;
  logic signed [15:0] gain_imag;
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [33:0] product_sum;
  logic signed [32:0] template_sum_real;
  logic signed [32:0] template_sum_imag;
  logic signed [15:0] template_real;
  logic signed [15:0] template_imag;

  assign gain_real = gain[15:0];
  assign gain_imag = gain[31:16];

  always_ff @(posedge clk) begin
    product_rr  <= gain_real * kernel_real;
    product_ii  <= gain_imag * kernel_imag;
    product_sum <= gain_sum * kernel_sum;
  end

  always_ff @(posedge clk) begin
    template_sum_real <= 33'(product_rr) - 33'(product_ii);
    template_sum_imag <= 33'(product_sum - 34'(product_rr) - 34'(product_ii));
  end

  function automatic logic signed [15:0] round_14(input logic signed [32:0] value);
    logic signed [32:0] shifted;
    shifted = (value + 33'sd8192) >>> 14;
    if (shifted > 33'sd32767) begin
      return 16'sd32767;
    end else if (shifted < -33'sd32767) begin
      return -16'sd32767;
    end else begin
      return shifted[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    template_real <= round_14(template_sum_real);
    template_imag <= round_14(template_sum_imag);
  end

  assign product = {template_imag, template_real};

  // -------------------------------------------------------------------
  // Sample of the bin
  // -------------------------------------------------------------------

  logic [127:0]       word_selected;
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;

  if (ANTENNAS == 2) begin : g_word_two
    assign word_selected = rdata[sample_phase];
  end else begin : g_word_one
    assign word_selected = rdata[0];
  end

  always_ff @(posedge clk) begin
    sample      <= word_selected[32 * sample_slot +: 32];
    sample_real <= sample[15:0];
    sample_imag <= sample[31:16];
  end

  // -------------------------------------------------------------------
  // Subtraction
  // -------------------------------------------------------------------

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end else if (value < -17'sd32767) begin
      return -16'sd32767;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [15:0] residual_real;
  logic signed [15:0] residual_imag;

  always_ff @(posedge clk) begin
    residual_real <= saturate(17'(sample_real) - 17'(template_real));
    residual_imag <= saturate(17'(sample_imag) - 17'(template_imag));
  end

  // -------------------------------------------------------------------
  // Write-back words
  // -------------------------------------------------------------------
  // A word is written in the cycle that its slot 3 leaves the
  // subtraction. The earlier slots are then 1, 2 and 3 items back, or 2,
  // 4 and 6 items back when two antennas alternate, so a plain delay line
  // gives them without enables. Odd stages hold the complement, so each
  // stage feeds the next from its inverted flip-flop output directly.

  localparam int DEPTH = 3 * ANTENNAS;

  logic [31:0] history [1:DEPTH];
  logic [31:0] earlier [1:3];

  always_ff @(posedge clk) begin
    history[1] <= ~{residual_imag, residual_real};
    for (int d = 2; d <= DEPTH; d++) begin
      history[d] <= ~history[d - 1];
    end
  end

  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      earlier[k] = ((k * ANTENNAS) % 2 == 1) ? ~history[k * ANTENNAS] : history[k * ANTENNAS];
    end
    for (int a = 0; a < ANTENNAS; a++) begin
      wdata[a] = {residual_imag, residual_real, earlier[1], earlier[2], earlier[3]};
    end
  end

  // -------------------------------------------------------------------
  // Power
  // -------------------------------------------------------------------

  logic [31:0] square_real;
  logic [31:0] square_imag;
  logic [32:0] square_sum;

  always_ff @(posedge clk) begin
    square_real <= 32'(residual_real * residual_real);
    square_imag <= 32'(residual_imag * residual_imag);
  end

  assign square_sum = 33'(square_real) + 33'(square_imag);

  always_ff @(posedge clk) begin
    power <= square_sum[30:6];
  end

endmodule
