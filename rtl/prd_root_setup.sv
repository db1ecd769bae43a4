// =====================================================================
// prd_root_setup.sv   Root inverse, alias offsets and window layout
// =====================================================================

module prd_root_setup (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [9:0]       u,
  input  logic [9:0]       n_cs,
  input  logic             restricted,
  output logic             done,
  output logic [9:0]       inv,
  output logic [12:0]      alias_q16,
  output logic [8:0]       alias_bins,
  output logic [16:0]      window_q,
  output logic [10:0]      window_bins,
  output logic [6:0]       num_windows,
  output logic [16:0]      group_step,
  output logic [16:0]      wrap_step,
  output logic [5:0]       group_last,
  output logic [5:0]       last_index,
  output logic [1:0][5:0]  first_preamble,
  output logic [1:0][5:0]  first_index,
  output logic [1:0][15:0] first_start,
  output logic [39:0]      phase_init,
  output logic [39:0]      delta_init
);

  // -------------------------------------------------------------------
  // Schedule
  // -------------------------------------------------------------------
  // Cycle numbers count from the start pulse. The search tests p = count
  // in cycles 1 to 838, and the recurrence is at k = count - 840.

  localparam logic [10:0] SEARCH_LAST      = 11'd838;
  localparam logic [10:0] PREPARE          = 11'd839;
  localparam logic [10:0] RECUR_FIRST      = 11'd840;
  localparam logic [10:0] RECUR_LAST       = 11'd1608;
  localparam logic [10:0] WINDOW_DONE      = 11'd27;
  localparam logic [10:0] COUNT_DONE       = 11'd54;
  localparam logic [10:0] ALIAS_DONE       = 11'd867;
  localparam logic [10:0] SHIFT_DONE       = 11'd878;
  localparam logic [10:0] SPACING_LOAD     = 11'd880;
  localparam logic [10:0] SPACING_DONE     = 11'd907;
  localparam logic [10:0] GROUP_DONE       = 11'd918;
  localparam logic [10:0] EXTRA_LOAD       = 11'd919;
  localparam logic [10:0] EXTRA_DONE       = 11'd930;
  localparam logic [9:0]  ROOT_LENGTH      = 10'd839;
  localparam logic [15:0] HALF_DIVISOR     = 16'd419;
  localparam logic [6:0]  RESTRICTED_LIMIT = 7'd21;

  logic        busy;
  logic [10:0] count;
  logic [9:0]  u_held;
  logic [9:0]  n_cs_held;
  logic        restricted_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      count <= 11'd0;
    end else if (start) begin
      busy  <= 1'b1;
      count <= 11'd1;
    end else if (busy) begin
      busy  <= (count != RECUR_LAST);
      count <= count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      u_held          <= u;
      n_cs_held       <= n_cs;
      restricted_held <= restricted;
    end
  end

  // -------------------------------------------------------------------
  // Inverse search
  // -------------------------------------------------------------------

  logic        searching;
  logic [9:0]  product;
  logic [10:0] product_sum;
  logic [9:0]  product_next;
  logic [9:0]  inverse;

  assign searching    = busy && (count <= SEARCH_LAST);
  assign product_sum  = {1'b0, product} + {1'b0, u_held};
  assign product_next = (product_sum >= {1'b0, ROOT_LENGTH}) ? 10'(product_sum - {1'b0, ROOT_LENGTH}) : product_sum[9:0];

  always_ff @(posedge clk) begin
    if (start) begin
      product <= u;
      inverse <= 10'd0;
    end else if (searching) begin
      product <= product_next;
      if (product == 10'd1) begin
        inverse <= count[9:0];
      end
    end
  end

  // -------------------------------------------------------------------
  // Distance and first phase step
  // -------------------------------------------------------------------
  // delta(0) = 420 (inv + 1) mod 839 is (inv + 1) / 2 for even inv + 1
  // and (inv + 1 + 839) / 2 for odd, because 420 is the inverse of 2.

  logic [9:0]  distance;
  logic [9:0]  inverse_plus;
  logic [10:0] delta_odd;
  logic [9:0]  delta_start;

  assign inverse_plus = (inverse == ROOT_LENGTH - 10'd1) ? 10'd0 : inverse + 10'd1;
  assign delta_odd    = {1'b0, inverse_plus} + {1'b0, ROOT_LENGTH};
  assign delta_start  = inverse_plus[0] ? delta_odd[10:1] : {1'b0, inverse_plus[9:1]};

  always_ff @(posedge clk) begin
    if (busy && (count == PREPARE)) begin
      distance <= (inverse < 10'd420) ? inverse : ROOT_LENGTH - inverse;
    end
  end

  // -------------------------------------------------------------------
  // Phase recurrence
  // -------------------------------------------------------------------

  logic [9:0]  phase;
  logic [9:0]  delta;
  logic [10:0] phase_sum;
  logic [10:0] delta_sum;
  logic [9:0]  phase_next;
  logic [9:0]  delta_next;
  logic [29:0] phase_kept;
  logic [29:0] delta_kept;

  assign phase_sum  = {1'b0, phase} + {1'b0, delta};
  assign delta_sum  = {1'b0, delta} + {1'b0, inverse};
  assign phase_next = (phase_sum >= {1'b0, ROOT_LENGTH}) ? 10'(phase_sum - {1'b0, ROOT_LENGTH}) : phase_sum[9:0];
  assign delta_next = (delta_sum >= {1'b0, ROOT_LENGTH}) ? 10'(delta_sum - {1'b0, ROOT_LENGTH}) : delta_sum[9:0];

  always_ff @(posedge clk) begin
    if (busy && (count == PREPARE)) begin
      phase <= 10'd0;
      delta <= delta_start;
    end else if (busy && (count >= RECUR_FIRST)) begin
      phase <= phase_next;
      delta <= delta_next;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && (count == RECUR_FIRST)) begin
      phase_kept[9:0] <= phase;
      delta_kept[9:0] <= delta;
    end
    if (busy && (count == RECUR_FIRST + 11'd256)) begin
      phase_kept[19:10] <= phase;
      delta_kept[19:10] <= delta;
    end
    if (busy && (count == RECUR_FIRST + 11'd512)) begin
      phase_kept[29:20] <= phase;
      delta_kept[29:20] <= delta;
    end
  end

  // -------------------------------------------------------------------
  // Restricted set ranges
  // -------------------------------------------------------------------
  // The two d_u ranges of restricted set type A, registered once d_u is
  // known. Each job below divides by N_CS or by d_start, and the
  // products n_shift N_CS and n_group d_start are found as dividend less
  // remainder.

  logic [11:0] distance_triple;
  logic [10:0] distance_double;
  logic [9:0]  outer_length;
  logic        first_range;
  logic        second_range;
  logic [9:0]  shift_dividend;
  logic [10:0] spacing_base;
  logic [9:0]  group_dividend;

  assign distance_triple = 12'(distance) + 12'(distance) + 12'(distance);
  assign distance_double = 11'(distance) + 11'(distance);
  assign outer_length    = ROOT_LENGTH - 10'(distance_double);

  always_ff @(posedge clk) begin
    if (busy && (count == RECUR_FIRST)) begin
      first_range  <= (n_cs_held <= distance) && (distance_triple < 12'(ROOT_LENGTH));
      second_range <= (distance_triple >= 12'(ROOT_LENGTH)) && (distance_double + 11'(n_cs_held) <= 11'(ROOT_LENGTH));
    end
  end

  assign shift_dividend = first_range ? distance : outer_length;
  assign spacing_base   = first_range ? distance_double : 11'(outer_length);
  assign group_dividend = first_range ? ROOT_LENGTH : distance;

  // -------------------------------------------------------------------
  // Divider
  // -------------------------------------------------------------------
  // One restoring divider, a quotient bit a cycle, runs every job: W_q
  // and 839 / N_CS during the search, D_q early in the recurrence, then
  // n_shift, DS_q, n_group and n_bar. A ten-bit dividend enters at the
  // top, so its quotient is complete after ten steps.

  logic [25:0] dividend;
  logic [10:0] remainder;
  logic [9:0]  divisor;
  logic [10:0] trial;
  logic        fits;
  logic [16:0] window_work;
  logic [9:0]  count_work;
  logic [14:0] alias_work;
  logic [9:0]  group_size;
  logic [9:0]  group_spacing;
  logic [16:0] spacing_q;
  logic [9:0]  group_count;
  logic [9:0]  extra_dividend;
  logic [9:0]  extra_count;
  logic [10:0] group_rest;

  assign trial      = {remainder[9:0], dividend[25]};
  assign fits       = (trial >= {1'b0, divisor});
  assign group_rest = {1'b0, remainder[9:0]} - distance_double;

  always_ff @(posedge clk) begin
    if (start) begin
      dividend  <= {n_cs, HALF_DIVISOR};
      divisor   <= ROOT_LENGTH;
      remainder <= 11'd0;
    end else if (busy && (count == WINDOW_DONE)) begin
      dividend  <= {16'd0, ROOT_LENGTH};
      divisor   <= n_cs_held;
      remainder <= 11'd0;
    end else if (busy && (count == RECUR_FIRST)) begin
      dividend  <= {distance, HALF_DIVISOR};
      divisor   <= ROOT_LENGTH;
      remainder <= 11'd0;
    end else if (busy && (count == ALIAS_DONE)) begin
      dividend  <= {shift_dividend, 16'd0};
      divisor   <= n_cs_held;
      remainder <= 11'd0;
    end else if (busy && (count == SPACING_LOAD)) begin
      dividend  <= {group_spacing, HALF_DIVISOR};
      divisor   <= ROOT_LENGTH;
      remainder <= 11'd0;
    end else if (busy && (count == SPACING_DONE)) begin
      dividend  <= {group_dividend, 16'd0};
      divisor   <= group_spacing;
      remainder <= 11'd0;
    end else if (busy && (count == EXTRA_LOAD)) begin
      dividend  <= {extra_dividend, 16'd0};
      divisor   <= n_cs_held;
      remainder <= 11'd0;
    end else if (busy) begin
      dividend  <= {dividend[24:0], fits};
      remainder <= fits ? 11'(trial - {1'b0, divisor}) : trial;
    end
  end

  // In the first range 839 - 2 d_u - n_group d_start may be negative,
  // and n_bar is then zero. In the second, n_bar is at most n_shift.
  always_ff @(posedge clk) begin
    if (busy && (count == WINDOW_DONE)) begin
      window_work <= dividend[16:0];
    end
    if (busy && (count == COUNT_DONE)) begin
      count_work <= dividend[9:0];
    end
    if (busy && (count == ALIAS_DONE)) begin
      alias_work <= dividend[14:0];
    end
    if (busy && (count == SHIFT_DONE)) begin
      group_size    <= dividend[9:0];
      group_spacing <= shift_dividend - remainder[9:0];
    end
    if (busy && (count == SHIFT_DONE + 11'd1)) begin
      group_spacing <= 10'(spacing_base + 11'(group_spacing));
    end
    if (busy && (count == SPACING_DONE)) begin
      spacing_q <= dividend[16:0];
    end
    if (busy && (count == GROUP_DONE)) begin
      group_count <= dividend[9:0];
      if (!first_range) begin
        extra_dividend <= remainder[9:0];
      end else if (group_rest[10]) begin
        extra_dividend <= 10'd0;
      end else begin
        extra_dividend <= group_rest[9:0];
      end
    end
    if (busy && (count == EXTRA_DONE)) begin
      if (second_range && (dividend[9:0] > group_size)) begin
        extra_count <= group_size;
      end else begin
        extra_count <= dividend[9:0];
      end
    end
  end

  // -------------------------------------------------------------------
  // Window walk
  // -------------------------------------------------------------------
  // Preambles v = 0 to 63 are stepped in order with their group, their
  // index in the group and C_v in 1/64 bin, and those below the count
  // and the cap update the results. The windows at offset o start at (o D_q - C_v) mod 65536,
  // so in bin order each family begins with the largest v whose C_v is
  // at most o D_q mod 65536, falls to v = 0 and goes on from
  // v = Nwin - 1. The walk keeps that first window of the +D family
  // (entry 0) and of the -D family (entry 1). Unrestricted roots have
  // one group.

  logic             walking;
  logic             walk_valid;
  logic             group_end;
  logic [6:0]       walk_preamble;
  logic [5:0]       walk_index;
  logic [4:0]       walk_group;
  logic [16:0]      walk_shift;
  logic [16:0]      walk_base;
  logic [16:0]      alias_far;
  logic [6:0]       windows_found;
  logic [16:0]      last_shift;
  logic [5:0]       last_found;
  logic [16:0]      group_work;
  logic [1:0][5:0]  first_preamble_work;
  logic [1:0][5:0]  first_index_work;
  logic [1:0][15:0] first_start_work;

  assign walking   = busy && (count > EXTRA_DONE) && !walk_preamble[6];
  assign alias_far = 17'd65536 - 17'(alias_work);
  assign group_end = restricted_held && (10'(walk_index) == group_size - 10'd1);

  always_comb begin
    if (!restricted_held) begin
      walk_valid = (10'(walk_preamble) < count_work);
    end else if (!(first_range || second_range) || (walk_preamble >= RESTRICTED_LIMIT)) begin
      walk_valid = 1'b0;
    end else if (10'(walk_group) < group_count) begin
      walk_valid = 1'b1;
    end else begin
      walk_valid = (10'(walk_group) == group_count) && (10'(walk_index) < extra_count);
    end
  end

  always_ff @(posedge clk) begin
    if (busy && (count == EXTRA_DONE)) begin
      walk_preamble <= 7'd0;
      walk_index    <= 6'd0;
      walk_group    <= 5'd0;
      walk_shift    <= 17'd0;
      walk_base     <= 17'd0;
    end else if (walking) begin
      walk_preamble <= walk_preamble + 7'd1;
      if (group_end) begin
        walk_index <= 6'd0;
        walk_group <= walk_group + 5'd1;
        walk_base  <= walk_base + spacing_q;
        walk_shift <= walk_base + spacing_q;
      end else begin
        walk_index <= walk_index + 6'd1;
        walk_shift <= walk_shift + window_work;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && (count == EXTRA_DONE)) begin
      windows_found       <= 7'd0;
      last_shift          <= 17'd0;
      last_found          <= 6'd0;
      group_work          <= 17'd0;
      first_preamble_work <= '0;
      first_index_work    <= '0;
      first_start_work    <= '0;
    end else if (walking && walk_valid) begin
      windows_found <= walk_preamble + 7'd1;
      last_shift    <= walk_shift;
      last_found    <= walk_index;
      if (group_end && (walk_group == 5'd0)) begin
        group_work <= spacing_q - walk_shift;
      end
      if (walk_shift <= 17'(alias_work)) begin
        first_preamble_work[0] <= walk_preamble[5:0];
        first_index_work[0]    <= walk_index;
        first_start_work[0]    <= 16'(17'(alias_work) - walk_shift);
      end
      if (walk_shift <= alias_far) begin
        first_preamble_work[1] <= walk_preamble[5:0];
        first_index_work[1]    <= walk_index;
        first_start_work[1]    <= 16'(alias_far - walk_shift);
      end
    end
  end

  // -------------------------------------------------------------------
  // Results
  // -------------------------------------------------------------------

  logic [14:0] alias_round;
  logic [14:0] alias_bin_round;
  logic [16:0] window_round;

  assign alias_round     = alias_work + 15'd2;
  assign alias_bin_round = alias_work + 15'd32;
  assign window_round    = window_work + 17'd32;

  always_ff @(posedge clk) begin
    if (rst) begin
      done           <= 1'b0;
      inv            <= 10'd0;
      alias_q16      <= 13'd0;
      alias_bins     <= 9'd0;
      window_q       <= 17'd0;
      window_bins    <= 11'd0;
      num_windows    <= 7'd0;
      group_step     <= 17'd0;
      wrap_step      <= 17'd0;
      group_last     <= 6'd0;
      last_index     <= 6'd0;
      first_preamble <= '0;
      first_index    <= '0;
      first_start    <= '0;
      phase_init     <= 40'd0;
      delta_init     <= 40'd0;
    end else begin
      done <= busy && (count == RECUR_LAST);
      if (busy && (count == RECUR_LAST)) begin
        inv            <= inverse;
        alias_q16      <= alias_round[14:2];
        alias_bins     <= alias_bin_round[14:6];
        window_q       <= window_work;
        window_bins    <= window_round[16:6];
        num_windows    <= windows_found;
        group_step     <= group_work;
        wrap_step      <= 17'd65536 - last_shift;
        group_last     <= 6'(group_size - 10'd1);
        last_index     <= last_found;
        first_preamble <= first_preamble_work;
        first_index    <= first_index_work;
        first_start    <= first_start_work;
        phase_init     <= {phase, phase_kept};
        delta_init     <= {delta, delta_kept};
      end
    end
  end

endmodule
