// =====================================================================
// prd_fit.sv   Fractional delay and joint gains of one iteration
// =====================================================================

module prd_fit #(
  parameter int CANCEL_LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [7:0]                    step,
  input  logic [9:0]                    peak,
  input  logic [26:0]                   peak_value,
  input  logic [1:0]                    centre,
  input  logic [12:0]                   alias_q16,
  input  logic [8:0]                    alias_bins,
  output logic                          issue_valid,
  output logic [9:0]                    issue_bin,
  output logic                          issue_phase,
  output logic                          issue_read,
  input  logic [CANCEL_LANES-1:0][31:0] lane_samples,
  input  logic [26:0]                   combined_power,
  output logic                          operand_a_load,
  output logic [31:0]                   operand_a,
  output logic                          operand_b_load,
  output logic [31:0]                   operand_b,
  input  logic [31:0]                   product,
  output logic [7:0]                    kernel_index,
  output logic                          divide_start,
  output logic [32:0]                   divide_dividend,
  output logic [30:0]                   divide_divisor,
  input  logic [3:0]                    divide_quotient,
  output logic [26:0]                   power_minus,
  output logic [26:0]                   power_plus,
  output logic [26:0]                   power_left,
  output logic [26:0]                   power_right,
  output logic [13:0]                   delay,
  output logic [2:0][9:0]               component_bins,
  output logic [2:0][3:0]               component_offsets,
  output logic [3:0][2:0][31:0]         gains
);

  // -------------------------------------------------------------------
  // Schedule
  // -------------------------------------------------------------------
  // Steps count from the cycle after fit_start and rest at 255 between
  // fits, beyond every action. Every action has a fixed step. The fit
  // borrows the lanes: it issues items into the sweep pipeline to take
  // powers and samples, and uses the template multiplier of lane 0 as a
  // plain cmul with a latency of four steps from operand load to
  // product. Component index 0, 1, 2 stands for c = -1, 0, +1.

  localparam int ANTENNAS = 4 / CANCEL_LANES;

  localparam logic [7:0] POWER_ITEMS   = 8'd8;
  localparam logic [7:0] POWER_READY   = 8'(10 + ANTENNAS);
  localparam logic [7:0] DELTA_PREPARE = 8'd27;
  localparam logic [7:0] DELTA_START   = 8'd30;
  localparam logic [7:0] DELTA_READY   = 8'd35;
  localparam logic [7:0] DELAY_READY   = 8'd36;
  localparam logic [7:0] NEAR_READY    = 8'd37;
  localparam int         GAIN_BASE     = 37;

  // Step of each antenna's gain work, relative to GAIN_BASE + 16 a
  localparam int ITEM_AT     = 0;
  localparam int H_RECIP_AT  = 4;
  localparam int H_LOAD_AT   = 5;
  localparam int KERNEL_AT   = 8;
  localparam int H_STORE_AT  = 9;
  localparam int CORRECT_AT  = 10;
  localparam int SUBTRACT_AT = 14;
  localparam int G_RECIP_AT  = 17;
  localparam int G_LOAD_AT   = 18;
  localparam int G_STORE_AT  = 22;

  // Correction pairs (c, c') in issue order, as component indices. The
  // tables are padded to a power of two, and h and the sums below have a
  // fourth entry, so that no index reads past an end.
  localparam logic [7:0][1:0] PAIR_TARGET = {2'd0, 2'd0, 2'd1, 2'd0, 2'd2, 2'd0, 2'd2, 2'd1};
  localparam logic [7:0][1:0] PAIR_SOURCE = {2'd0, 2'd0, 2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0};

  // Gains are finished in the order +1, -1, 0, as their sums complete
  localparam logic [3:0][1:0] GAIN_ORDER = {2'd0, 2'd1, 2'd0, 2'd2};


  // Result bits: 6 hit, 5:4 antenna, 3:0 index within the block
  function automatic logic [6:0] in_block(input logic [7:0] now, input int at, input int length);
    logic [8:0] relative;
    relative = 9'(now) - 9'(GAIN_BASE + at);
    return {(relative[8:6] == 3'd0) && (relative[3:0] < 4'(length)), relative[5:0]};
  endfunction

  logic       item_step;
  logic       h_load_step;
  logic       h_store_step;
  logic       kernel_step;
  logic       correct_step;
  logic       subtract_step;
  logic       g_load_step;
  logic       g_store_step;
  logic       h_recip_step;
  logic       g_recip_step;
  logic [1:0] h_recip_antenna;
  logic [1:0] g_recip_antenna;
  logic [3:0] h_recip_index;
  logic [3:0] g_recip_order;
  logic [1:0] item_antenna;
  logic [1:0] h_load_antenna;
  logic [1:0] h_store_antenna;
  logic [1:0] kernel_antenna;
  logic [1:0] correct_antenna;
  logic [1:0] subtract_antenna;
  logic [1:0] g_load_antenna;
  logic [1:0] g_store_antenna;
  logic [3:0] item_index;
  logic [3:0] h_load_index;
  logic [3:0] h_store_index;
  logic [3:0] kernel_pair;
  logic [3:0] correct_pair;
  logic [3:0] subtract_pair;
  logic [3:0] g_load_order;
  logic [3:0] g_store_order;

  assign {item_step, item_antenna, item_index}             = in_block(step, ITEM_AT, 3);
  assign {h_load_step, h_load_antenna, h_load_index}       = in_block(step, H_LOAD_AT, 3);
  assign {h_store_step, h_store_antenna, h_store_index}    = in_block(step, H_STORE_AT, 3);
  assign {kernel_step, kernel_antenna, kernel_pair}        = in_block(step, KERNEL_AT, 6);
  assign {correct_step, correct_antenna, correct_pair}     = in_block(step, CORRECT_AT, 6);
  assign {subtract_step, subtract_antenna, subtract_pair}  = in_block(step, SUBTRACT_AT, 6);
  assign {g_load_step, g_load_antenna, g_load_order}       = in_block(step, G_LOAD_AT, 3);
  assign {g_store_step, g_store_antenna, g_store_order}    = in_block(step, G_STORE_AT, 3);
  assign {h_recip_step, h_recip_antenna, h_recip_index}    = in_block(step, H_RECIP_AT, 3);
  assign {g_recip_step, g_recip_antenna, g_recip_order}    = in_block(step, G_RECIP_AT, 3);

  // Component views with a fourth entry, so that a two-bit index never
  // reads past the end. Entry 3 repeats component +1 and is never used.
  logic [3:0][9:0] bins_by_index;
  logic [3:0][3:0] offsets_by_index;

  assign bins_by_index    = {component_bins[2], component_bins};
  assign offsets_by_index = {component_offsets[2], component_offsets};

  // -------------------------------------------------------------------
  // Items
  // -------------------------------------------------------------------
  // Powers are taken at p - 1, p + 1 and at the two of the user's three
  // positions p + (c - centre) Dr that are not the peak, lower first, one
  // bin every two steps, with both phases when a lane serves two
  // antennas. Gains take n_-1, n_0 and n_+1 in the phase of their
  // antenna. The centre is the offset of the peak's window from its
  // preamble's own, as a two-bit signed value.

  logic [3:0][9:0] power_bins;
  logic            power_item;
  logic            power_phase;
  logic [1:0]      power_index;
  logic [9:0]      alias_double;

  assign alias_double  = {alias_bins, 1'b0};
  assign power_bins[0] = peak - 10'd1;
  assign power_bins[1] = peak + 10'd1;

  always_comb begin
    case (centre)
      2'b01: begin
        power_bins[2] = peak - alias_double;
        power_bins[3] = peak - 10'(alias_bins);
      end
      2'b11: begin
        power_bins[2] = peak + 10'(alias_bins);
        power_bins[3] = peak + alias_double;
      end
      default: begin
        power_bins[2] = peak - 10'(alias_bins);
        power_bins[3] = peak + 10'(alias_bins);
      end
    endcase
  end

  assign power_index = step[2:1];
  assign power_phase = step[0];
  assign power_item  = (step < POWER_ITEMS) && ((ANTENNAS == 2) || !power_phase);

  always_comb begin
    issue_valid = 1'b0;
    issue_bin   = 10'd0;
    issue_phase = 1'b0;
    issue_read  = 1'b0;
    if (power_item) begin
      issue_valid = 1'b1;
      issue_bin   = power_bins[power_index];
      issue_phase = power_phase;
      issue_read  = !power_phase;
    end else if (item_step) begin
      issue_valid = 1'b1;
      issue_bin   = bins_by_index[item_index[1:0]];
      issue_phase = (ANTENNAS == 2) && item_antenna[0];
      issue_read  = 1'b1;
    end
  end

  logic [3:0][26:0] neighbour_power;
  logic [7:0]       power_count;

  assign power_count = step - POWER_READY;

  always_ff @(posedge clk) begin
    if ((step >= POWER_READY) && (power_count < 8'd8) && !power_count[0]) begin
      neighbour_power[power_count[2:1]] <= combined_power;
    end
  end

  assign power_minus = neighbour_power[0];
  assign power_plus  = neighbour_power[1];
  assign power_left  = neighbour_power[2];
  assign power_right = neighbour_power[3];

  // -------------------------------------------------------------------
  // Fractional delay
  // -------------------------------------------------------------------

  // The divider operands first hold pp - pm and pm + pp, so that no
  // step has more than one carry chain.
  logic signed [27:0] numerator;
  logic [27:0]        peak_excess;
  logic [27:0]        numerator_size;
  logic [28:0]        denominator;
  logic               numerator_negative;
  logic               denominator_zero;
  logic signed [4:0]  delta;

  assign numerator   = divide_dividend[27:0];
  assign peak_excess = {peak_value, 1'b0} - divide_divisor[27:0];

  always_ff @(posedge clk) begin
    if (step == DELTA_PREPARE) begin
      divide_dividend <= 33'(signed'(28'(power_plus) - 28'(power_minus)));
      divide_divisor  <= 31'(28'(power_minus) + 28'(power_plus));
    end
    if (step == DELTA_PREPARE + 8'd1) begin
      numerator_size     <= numerator[27] ? 28'(-numerator) : 28'(numerator);
      numerator_negative <= numerator[27];
      denominator        <= {peak_excess, 1'b0};
      denominator_zero   <= (peak_excess == 28'd0);
    end
    if (step == DELTA_PREPARE + 8'd2) begin
      divide_dividend <= 33'({numerator_size, 5'd0}) + 33'(denominator);
      divide_divisor  <= 31'({denominator, 1'b0});
    end
  end

  assign divide_start = (step == DELTA_START);

  always_ff @(posedge clk) begin
    if (step == DELTA_READY) begin
      if (denominator_zero) begin
        delta <= 5'sd0;
      end else if (numerator_negative) begin
        delta <= -5'(divide_quotient[3:0]);
      end else begin
        delta <= 5'(divide_quotient[3:0]);
      end
    end
  end

  // -------------------------------------------------------------------
  // Components
  // -------------------------------------------------------------------
  // Bin n_c and offset f_c + 8 are the upper ten and lower four bits of
  // tau_c + 8, all modulo 16384, with tau_c = tau_0 + (c - centre) D16.
  // The delay of the record stays tau_0.

  logic [13:0]      delay_rounded;
  logic [13:0]      alias_single;
  logic [13:0]      alias_pair;
  logic [2:0][13:0] component_shift;

  assign delay_rounded = {peak, 4'd0} + 14'(delta) + 14'd8;
  assign alias_single  = 14'(alias_q16);
  assign alias_pair    = {alias_q16, 1'b0};

  always_comb begin
    case (centre)
      2'b01: begin
        component_shift[0] = -alias_pair;
        component_shift[1] = -alias_single;
        component_shift[2] = 14'd0;
      end
      2'b11: begin
        component_shift[0] = 14'd0;
        component_shift[1] = alias_single;
        component_shift[2] = alias_pair;
      end
      default: begin
        component_shift[0] = -alias_single;
        component_shift[1] = 14'd0;
        component_shift[2] = alias_single;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (step == DELAY_READY) begin
      delay <= {peak, 4'd0} + 14'(delta);
      for (int c = 0; c < 3; c++) begin
        {component_bins[c], component_offsets[c]} <= delay_rounded + component_shift[c];
      end
    end
  end

  // Components within four bins of each other correct each other's gain
  logic [9:0] distance_01;
  logic [9:0] distance_02;
  logic [9:0] distance_12;
  logic       near_01;
  logic       near_02;
  logic       near_12;
  logic [7:0] pair_near;

  assign distance_01 = component_bins[0] - component_bins[1] + 10'd4;
  assign distance_02 = component_bins[0] - component_bins[2] + 10'd4;
  assign distance_12 = component_bins[1] - component_bins[2] + 10'd4;

  always_ff @(posedge clk) begin
    if (step == NEAR_READY) begin
      near_01 <= (distance_01 <= 10'd8);
      near_02 <= (distance_02 <= 10'd8);
      near_12 <= (distance_12 <= 10'd8);
    end
  end

  assign pair_near = {2'b00, near_12, near_02, near_12, near_01, near_02, near_01};

  // -------------------------------------------------------------------
  // Operands
  // -------------------------------------------------------------------
  // The kernel of a correction is looked up two steps before its load,
  // and a reciprocal one step before. The kernel index is 16 d - f + 72,
  // that is 16 (d + 4) + 16 - (f + 8).

  logic [1:0]         kernel_target;
  logic [1:0]         kernel_source;
  logic [9:0]         kernel_distance;

  assign kernel_target   = PAIR_TARGET[kernel_pair[2:0]];
  assign kernel_source   = PAIR_SOURCE[kernel_pair[2:0]];
  assign kernel_distance = bins_by_index[kernel_target] - bins_by_index[kernel_source] + 10'd4;
  assign kernel_index    = {kernel_distance[3:0], 4'd0} + 8'd16 - 8'(offsets_by_index[kernel_source]);

  logic [1:0]         g_load_component;
  logic [1:0]         recip_component;
  logic signed [15:0] recip_real;
  logic signed [15:0] recip_imag;

  assign g_load_component = GAIN_ORDER[g_load_order[1:0]];
  assign recip_component  = g_recip_step ? GAIN_ORDER[g_recip_order[1:0]] : h_recip_index[1:0];

  prd_recip_rom u_recip_rom (
    .index     (offsets_by_index[recip_component]),
    .real_part (recip_real),
    .imag_part (recip_imag)
  );

  always_ff @(posedge clk) begin
    operand_b <= {recip_imag, recip_real};
  end

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end else if (value < -18'sd32767) begin
      return -16'sd32767;
    end else begin
      return value[15:0];
    end
  endfunction

  logic [31:0]        h [4];
  logic signed [17:0] accumulator_real [4];
  logic signed [17:0] accumulator_imag [4];
  logic [31:0]        sample;

  if (ANTENNAS == 2) begin : g_sample_two
    assign sample = lane_samples[h_load_antenna[1]];
  end else begin : g_sample_one
    assign sample = lane_samples[h_load_antenna];
  end

  always_comb begin
    operand_a_load = h_load_step || correct_step || g_load_step;
    operand_b_load = h_load_step || g_load_step;
    if (h_load_step) begin
      operand_a = sample;
    end else if (correct_step) begin
      operand_a = h[PAIR_SOURCE[correct_pair[2:0]]];
    end else begin
      operand_a = {saturate(accumulator_imag[g_load_component]), saturate(accumulator_real[g_load_component])};
    end
  end

  // -------------------------------------------------------------------
  // Joint gains
  // -------------------------------------------------------------------

  logic [1:0]         subtract_target;
  logic signed [15:0] product_real;
  logic signed [15:0] product_imag;
  logic signed [15:0] correction_real;
  logic signed [15:0] correction_imag;
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;

  assign product_real    = product[15:0];
  assign product_imag    = product[31:16];
  assign subtract_target = PAIR_TARGET[subtract_pair[2:0]];
  assign correction_real = pair_near[subtract_pair[2:0]] ? product_real : 16'sd0;
  assign correction_imag = pair_near[subtract_pair[2:0]] ? product_imag : 16'sd0;
  assign sample_real     = sample[15:0];
  assign sample_imag     = sample[31:16];

  always_ff @(posedge clk) begin
    if (h_load_step) begin
      accumulator_real[h_load_index[1:0]] <= 18'(sample_real);
      accumulator_imag[h_load_index[1:0]] <= 18'(sample_imag);
    end else if (subtract_step) begin
      accumulator_real[subtract_target] <= accumulator_real[subtract_target] - 18'(correction_real);
      accumulator_imag[subtract_target] <= accumulator_imag[subtract_target] - 18'(correction_imag);
    end
  end

  always_ff @(posedge clk) begin
    if (h_store_step) begin
      h[h_store_index[1:0]] <= product;
    end
  end

  // Gains leave the multiplier in a fixed order, antenna by antenna and
  // +1, -1, 0 within an antenna, so they shift into a chain of twelve
  // on a gated clock. Odd entries hold the complement, so that each
  // stage feeds the next from its inverted flip-flop output directly.
  logic [31:0] gain_chain [12];
  logic        gain_clk;

  prd_clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (g_store_step || rst),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    for (int k = 0; k < 11; k++) begin
      gain_chain[k] <= ~gain_chain[k + 1];
    end
    gain_chain[11] <= ~product;
  end

  logic [31:0] gain_values [12];

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      gain_values[k] = (k % 2 == 1) ? ~gain_chain[k] : gain_chain[k];
    end
    for (int a = 0; a < 4; a++) begin
      gains[a][2] = gain_values[3 * a];
      gains[a][0] = gain_values[3 * a + 1];
      gains[a][1] = gain_values[3 * a + 2];
    end
  end

endmodule
