// =====================================================================
// prd_decision.sv   Window totals, thresholds and record fields
// =====================================================================

module prd_decision #(
  parameter logic [7:0] RECORD_STEP = 8'd111
) (
  input  logic        clk,
  input  logic [7:0]  step,
  input  logic [26:0] peak_value,
  input  logic        peak_labelled,
  input  logic [5:0]  peak_preamble,
  input  logic [15:0] peak_start,
  input  logic [26:0] mean,
  input  logic [30:0] slide_max,
  input  logic [26:0] max_value,
  input  logic [6:0]  run_count,
  input  logic [31:0] run_head_sum,
  input  logic [5:0]  run_head_preamble,
  output logic        rotate,
  input  logic [26:0] power_minus,
  input  logic [26:0] power_plus,
  input  logic [26:0] power_left,
  input  logic [26:0] power_right,
  input  logic [13:0] delay,
  input  logic        restricted,
  input  logic [10:0] window_bins,
  input  logic [11:0] k_a,
  input  logic [11:0] k_b,
  input  logic [11:0] k_c,
  input  logic [11:0] k_d,
  input  logic [7:0]  k_e,
  input  logic [5:0]  preamble_base,
  output logic        detected,
  output logic        step_1,
  output logic        step_d,
  output logic        step_e,
  output logic        in_window,
  output logic [5:0]  preamble_index,
  output logic [15:0] timing_advance,
  output logic [22:0] metric
);

  // -------------------------------------------------------------------
  // Schedule
  // -------------------------------------------------------------------
  // Steps count from the cycle after fit_start, like the fit's, and rest
  // at 255 between fits.

  localparam logic [7:0] SUMS_READY    = 8'd24;
  localparam logic [7:0] ROTATE_FIRST  = 8'd31;
  localparam logic [7:0] NOISE_TOTAL   = 8'd95;
  localparam logic [7:0] NOISE_READY   = 8'd96;
  localparam logic [7:0] MULTIPLY_C    = 8'd0;
  localparam logic [7:0] MULTIPLY_E    = 8'd13;
  localparam logic [7:0] MULTIPLY_B    = 8'd26;
  localparam logic [7:0] MULTIPLY_A    = 8'd39;
  localparam logic [7:0] MULTIPLY_DL   = 8'd52;
  localparam logic [7:0] MULTIPLY_DR   = 8'd97;
  localparam logic [7:0] PRODUCT_DELAY = 8'd13;

  // -------------------------------------------------------------------
  // Window total
  // -------------------------------------------------------------------
  // Rotation step r shows chain entry r, and the entries this sweep
  // pushed are the last run_count of the 64. Every one of them whose
  // preamble is that of the peak adds to the total.

  logic [7:0]  rotate_count;
  logic        fresh;
  logic [31:0] window_total;

  assign rotate_count = step - ROTATE_FIRST;
  assign rotate       = (step >= ROTATE_FIRST) && (rotate_count < 8'd64);
  assign fresh        = (7'(rotate_count[5:0]) + run_count) >= 7'd64;

  always_ff @(posedge clk) begin
    if (step == ROTATE_FIRST - 8'd1) begin
      window_total <= 32'd0;
    end else if (rotate && fresh && peak_labelled && (run_head_preamble == peak_preamble)) begin
      window_total <= window_total + run_head_sum;
    end
  end

  // -------------------------------------------------------------------
  // Combined windows
  // -------------------------------------------------------------------
  // Sums are registered before they meet a product or a comparison.
  // SumWinA and SumWinB share one register, loaded just before each is
  // compared, and the multiplicand register holds SumThree for a step.

  logic [27:0] neighbour_max;
  logic [27:0] alias_max;
  logic [27:0] sum_win_a;
  logic [27:0] sum_win_b;
  logic [28:0] sum_win_d;
  logic [27:0] compare_sum;
  logic [11:0] noise_den;
  logic [38:0] sum_three;
  logic [38:0] noise_num;
  logic [38:0] multiplicand_held;

  assign neighbour_max = 28'((power_minus > power_plus) ? power_minus : power_plus);
  assign alias_max     = 28'((power_left > power_right) ? power_left : power_right);
  assign sum_win_a     = 28'(peak_value) + alias_max;
  assign sum_win_b     = 28'(peak_value) + neighbour_max;

  always_comb begin
    if (restricted) begin
      noise_den = 12'(window_bins) + 12'(window_bins) + 12'(window_bins) - 12'd3;
    end else begin
      noise_den = (window_bins > 11'd2) ? 12'(window_bins) - 12'd2 : 12'd1;
    end
  end

  assign sum_three = 39'({window_total, 5'd0});

  always_ff @(posedge clk) begin
    if (step == SUMS_READY) begin
      if (restricted) begin
        sum_win_d <= 29'(peak_value) + 29'(power_left) + 29'(power_right);
      end else begin
        sum_win_d <= 29'(sum_win_b);
      end
    end
    if (step == MULTIPLY_B + PRODUCT_DELAY - 8'd1) begin
      compare_sum <= sum_win_b;
    end
    if (step == MULTIPLY_A + PRODUCT_DELAY - 8'd1) begin
      compare_sum <= sum_win_a;
    end
    if (step == NOISE_READY) begin
      noise_num <= (multiplicand_held > 39'(sum_win_d)) ? (multiplicand_held - 39'(sum_win_d)) : 39'd0;
    end
  end

  // -------------------------------------------------------------------
  // Threshold products
  // -------------------------------------------------------------------
  // One shift-and-add multiplier, 12 steps a product, in the order
  // K_C Mean, K_E MaxValue, K_B Mean, K_A Mean, NoiseDen SumWinD and
  // K_D NoiseNum.

  logic        multiply_start;
  logic [11:0] multiplier;
  logic [38:0] multiplicand;
  logic [39:0] product_high;
  logic [11:0] product_low;
  logic [40:0] partial;
  logic [50:0] product;

  assign multiply_start = (step == MULTIPLY_C) || (step == MULTIPLY_E) || (step == MULTIPLY_B) ||
                          (step == MULTIPLY_A) || (step == MULTIPLY_DL) || (step == MULTIPLY_DR);

  always_comb begin
    if (step == MULTIPLY_C) begin
      multiplier   = k_c;
      multiplicand = 39'(mean);
    end else if (step == MULTIPLY_E) begin
      multiplier   = 12'(k_e);
      multiplicand = 39'(max_value);
    end else if (step == MULTIPLY_B) begin
      multiplier   = k_b;
      multiplicand = 39'(mean);
    end else if (step == MULTIPLY_A) begin
      multiplier   = k_a;
      multiplicand = 39'(mean);
    end else if (step == MULTIPLY_DL) begin
      multiplier   = noise_den;
      multiplicand = 39'(sum_win_d);
    end else begin
      multiplier   = k_d;
      multiplicand = noise_num;
    end
  end

  assign partial = 41'(product_high) + (product_low[0] ? 41'(multiplicand_held) : 41'd0);

  always_ff @(posedge clk) begin
    if (multiply_start) begin
      multiplicand_held <= multiplicand;
    end else if (step == NOISE_TOTAL) begin
      multiplicand_held <= sum_three;
    end
    if (multiply_start) begin
      product_high <= 40'd0;
      product_low  <= multiplier;
    end else begin
      product_high <= partial[40:1];
      product_low  <= {partial[0], product_low[11:1]};
    end
  end

  assign product = 51'({product_high, product_low});

  // -------------------------------------------------------------------
  // Threshold steps
  // -------------------------------------------------------------------
  // One comparator serves every step. Its left side is chosen by the
  // product that is ready.

  logic        pass_a;
  logic        pass_b;
  logic        pass_c;
  logic [40:0] noise_left;
  logic [50:0] compare_left;
  logic        compare_pass;

  always_comb begin
    if (step == MULTIPLY_C + PRODUCT_DELAY) begin
      compare_left = 51'({slide_max, 4'd0});
    end else if (step == MULTIPLY_E + PRODUCT_DELAY) begin
      compare_left = 51'({peak_value, 8'd0});
    end else if ((step == MULTIPLY_B + PRODUCT_DELAY) || (step == MULTIPLY_A + PRODUCT_DELAY)) begin
      compare_left = 51'({compare_sum, 4'd0});
    end else begin
      compare_left = 51'({noise_left, 4'd0});
    end
  end

  assign compare_pass = (compare_left > product);

  always_ff @(posedge clk) begin
    if (step == MULTIPLY_C + PRODUCT_DELAY) begin
      pass_c <= compare_pass;
    end
    if (step == MULTIPLY_E + PRODUCT_DELAY) begin
      step_e <= compare_pass;
    end
    if (step == MULTIPLY_B + PRODUCT_DELAY) begin
      pass_b <= compare_pass;
    end
    if (step == MULTIPLY_A + PRODUCT_DELAY) begin
      pass_a <= compare_pass;
    end
    if (step == MULTIPLY_DL + PRODUCT_DELAY) begin
      noise_left <= product[40:0];
    end
    if (step == MULTIPLY_DR + PRODUCT_DELAY) begin
      step_d <= compare_pass;
    end
  end

  // -------------------------------------------------------------------
  // Record fields
  // -------------------------------------------------------------------
  // The fields are registered at the last step, so the record leaves
  // the unit straight from flip-flops. A peak outside every window
  // comes with v = 0 and start 0, and is reported against window 0.

  logic        step_1_now;
  logic [15:0] advance;

  assign step_1_now = pass_b || pass_c || (restricted && pass_a);
  assign advance    = {delay, 2'd0} - peak_start;

  always_ff @(posedge clk) begin
    if (step == RECORD_STEP) begin
      step_1         <= step_1_now;
      in_window      <= peak_labelled;
      detected       <= step_1_now && step_d && step_e && peak_labelled;
      timing_advance <= (advance[15:6] == 10'h3FF) ? 16'd0 : advance;
      preamble_index <= preamble_base + peak_preamble;
      metric         <= sum_win_d[28] ? 23'h7FFFFF : sum_win_d[27:5];
    end
  end

endmodule
