diff --git a/rtl/natural_prd.sv b/rtl/natural_prd.sv
index b81b8cd..59fe3ea 100644
--- a/rtl/natural_prd.sv
+++ b/rtl/natural_prd.sv
@@ -327,6 +327,7 @@ module natural_prd #(
   // -------------------------------------------------------------------
 
   logic [9:0]       inv;
+  logic [14:0]      alias_q;
   logic [12:0]      alias_q16;
   logic [8:0]       alias_bins;
   logic [16:0]      window_q;
@@ -351,6 +352,7 @@ module natural_prd #(
     .restricted     (restricted),
     .done           (setup_done),
     .inv            (inv),
+    .alias_q        (alias_q),
     .alias_q16      (alias_q16),
     .alias_bins     (alias_bins),
     .window_q       (window_q),
@@ -461,10 +463,10 @@ module natural_prd #(
     .fit_start      (fit_start),
     .iteration      (iteration),
     .fit_done       (fit_done),
+    .alias_q        (alias_q),
     .alias_q16      (alias_q16),
     .alias_bins     (alias_bins),
     .window_q       (window_q),
-    .window_bins    (window_bins),
     .num_windows    (num_windows),
     .group_step     (group_step),
     .wrap_step      (wrap_step),
diff --git a/rtl/prd_cancel.sv b/rtl/prd_cancel.sv
index 0b0c505..41faa6a 100644
--- a/rtl/prd_cancel.sv
+++ b/rtl/prd_cancel.sv
@@ -16,10 +16,10 @@ module prd_cancel #(
   output logic                  fit_done,
   output logic                  record_valid,
   output logic [191:0]          record,
+  input  logic [14:0]           alias_q,
   input  logic [12:0]           alias_q16,
   input  logic [8:0]            alias_bins,
   input  logic [16:0]           window_q,
-  input  logic [10:0]           window_bins,
   input  logic [6:0]            num_windows,
   input  logic [16:0]           group_step,
   input  logic [16:0]           wrap_step,
@@ -67,10 +67,10 @@ module prd_cancel #(
   // They need one clock cycle of the unit, with the values stable,
   // before the first sweep_start.
 
+  logic [14:0]      alias_q_held;
   logic [12:0]      alias_q16_held;
   logic [8:0]       alias_bins_held;
   logic [16:0]      window_q_held;
-  logic [10:0]      window_bins_held;
   logic [6:0]       num_windows_held;
   logic [16:0]      group_step_held;
   logic [16:0]      wrap_step_held;
@@ -83,10 +83,10 @@ module prd_cancel #(
   logic [3:0]       slide_len_held;
 
   always_ff @(posedge clk) begin
+    alias_q_held        <= alias_q;
     alias_q16_held      <= alias_q16;
     alias_bins_held     <= alias_bins;
     window_q_held       <= window_q;
-    window_bins_held    <= window_bins;
     num_windows_held    <= num_windows;
     group_step_held     <= group_step;
     wrap_step_held      <= wrap_step;
@@ -249,6 +249,11 @@ module prd_cancel #(
   logic [31:0]                    run_head_sum;
   logic [5:0]                     run_head_preamble;
   logic                           rotate;
+  logic [9:0]                     loser_bin;
+  logic [4:0]                     loser_preamble;
+  logic                           loser_same;
+  logic                           loser_valid;
+  logic                           loser_rotate;
   logic [26:0]                    max_value;
 
   // Fit to lanes, tables and divider
@@ -332,9 +337,11 @@ module prd_cancel #(
   ) u_decision (
     .clk               (clk),
     .step              (fit_step),
+    .peak              (peak),
     .peak_value        (peak_value),
     .peak_labelled     (peak_labelled),
     .peak_preamble     (peak_preamble),
+    .peak_offset       (peak_offset),
     .peak_start        (peak_start),
     .mean              (mean),
     .slide_max         (slide_max),
@@ -343,13 +350,20 @@ module prd_cancel #(
     .run_head_sum      (run_head_sum),
     .run_head_preamble (run_head_preamble),
     .rotate            (rotate),
+    .loser_bin         (loser_bin),
+    .loser_preamble    (loser_preamble),
+    .loser_same        (loser_same),
+    .loser_valid       (loser_valid),
+    .loser_rotate      (loser_rotate),
     .power_minus       (power_minus),
     .power_plus        (power_plus),
     .power_left        (power_left),
     .power_right       (power_right),
     .delay             (delay),
     .restricted        (restricted_held),
-    .window_bins       (window_bins_held),
+    .alias_q           (alias_q_held),
+    .alias_bins        (alias_bins_held),
+    .window_q          (window_q_held),
     .k_a               (k_a),
     .k_b               (k_b),
     .k_c               (k_c),
@@ -592,6 +606,7 @@ module prd_cancel #(
     .first_index       (first_index_held),
     .first_start       (first_start_held),
     .rotate            (rotate),
+    .loser_rotate      (loser_rotate),
     .peak              (peak),
     .peak_value        (peak_value),
     .peak_labelled     (peak_labelled),
@@ -602,7 +617,11 @@ module prd_cancel #(
     .slide_max         (slide_max),
     .run_count         (run_count),
     .run_head_sum      (run_head_sum),
-    .run_head_preamble (run_head_preamble)
+    .run_head_preamble (run_head_preamble),
+    .loser_bin         (loser_bin),
+    .loser_preamble    (loser_preamble),
+    .loser_same        (loser_same),
+    .loser_valid       (loser_valid)
   );
 
   always_ff @(posedge clk) begin
diff --git a/rtl/prd_decision.sv b/rtl/prd_decision.sv
index 883db14..e36556e 100644
--- a/rtl/prd_decision.sv
+++ b/rtl/prd_decision.sv
@@ -7,9 +7,11 @@ module prd_decision #(
 ) (
   input  logic        clk,
   input  logic [7:0]  step,
+  input  logic [9:0]  peak,
   input  logic [26:0] peak_value,
   input  logic        peak_labelled,
   input  logic [5:0]  peak_preamble,
+  input  logic [1:0]  peak_offset,
   input  logic [15:0] peak_start,
   input  logic [26:0] mean,
   input  logic [30:0] slide_max,
@@ -18,13 +20,20 @@ module prd_decision #(
   input  logic [31:0] run_head_sum,
   input  logic [5:0]  run_head_preamble,
   output logic        rotate,
+  input  logic [9:0]  loser_bin,
+  input  logic [4:0]  loser_preamble,
+  input  logic        loser_same,
+  input  logic        loser_valid,
+  output logic        loser_rotate,
   input  logic [26:0] power_minus,
   input  logic [26:0] power_plus,
   input  logic [26:0] power_left,
   input  logic [26:0] power_right,
   input  logic [13:0] delay,
   input  logic        restricted,
-  input  logic [10:0] window_bins,
+  input  logic [14:0] alias_q,
+  input  logic [8:0]  alias_bins,
+  input  logic [16:0] window_q,
   input  logic [11:0] k_a,
   input  logic [11:0] k_b,
   input  logic [11:0] k_c,
@@ -48,6 +57,10 @@ module prd_decision #(
   // at 255 between fits.
 
   localparam logic [7:0] SUMS_READY    = 8'd24;
+  localparam logic [7:0] MEMBERS_READY = 8'd25;
+  localparam logic [7:0] COUNT_ADJUST  = 8'd26;
+  localparam logic [7:0] COUNT_SUM     = 8'd27;
+  localparam logic [7:0] COUNT_READY   = 8'd28;
   localparam logic [7:0] ROTATE_FIRST  = 8'd31;
   localparam logic [7:0] NOISE_TOTAL   = 8'd95;
   localparam logic [7:0] NOISE_READY   = 8'd96;
@@ -59,12 +72,305 @@ module prd_decision #(
   localparam logic [7:0] MULTIPLY_DR   = 8'd97;
   localparam logic [7:0] PRODUCT_DELAY = 8'd13;
 
+  // -------------------------------------------------------------------
+  // Noise reference
+  // -------------------------------------------------------------------
+  // The windows of the peak's preamble v are walked one after the other,
+  // from the window that holds the peak, for Bins(v) and for the
+  // membership of the two positions of SumWinD other than the peak.
+  // Each step is a 6-bit, 10-bit or 12-bit sum, because a change made on
+  // the routed block gets no restructuring of its arithmetic. The inputs
+  // change only in a sweep, and the loser records also by loser_rotate,
+  // so they hold from the first fit step to the record.
+  //
+  //   steps 1 to 3    position operands, then the two positions
+  //   steps 3 to 11   three windows, each evaluated over three steps,
+  //                   with the start moved by D or 2 D in between
+  //   steps 3 to 8    the five loser records, one a step
+  //   steps 24 to 29  members, the non-member powers and the count
+
+  localparam logic [7:0] POSITIONS_SET = 8'd1;
+  localparam logic [7:0] POSITIONS     = 8'd2;
+  localparam logic [7:0] LOSERS_FIRST  = 8'd3;
+  localparam logic [7:0] LOSERS_LAST   = 8'd7;
+
+  // Window start, as its bin and its fraction in 1/64 bin
+  logic [5:0]  start_fraction;
+  logic [9:0]  start_bin;
+  logic        start_carry;
+  logic [5:0]  move_fraction;
+  logic [9:0]  move_bin;
+  logic        move_double;
+  logic        move_down;
+  logic        move_fraction_step;
+  logic        move_bin_step;
+  logic [6:0]  fraction_sum;
+
+  // From the peak's window the walk goes up D and then down 2 D for
+  // o = 0, down D twice for o = +1, and up D twice for o = -1.
+  always_ff @(posedge clk) begin
+    move_fraction_step <= restricted && ((step == 8'd3) || (step == 8'd6));
+    move_bin_step      <= move_fraction_step;
+    move_down          <= (peak_offset == 2'b01) || ((step >= 8'd6) && (peak_offset == 2'b00));
+    move_double        <= (step >= 8'd6) && (peak_offset == 2'b00);
+  end
+
+  assign move_fraction = move_double ? {alias_q[4:0], 1'b0} : alias_q[5:0];
+  assign move_bin      = move_double ? alias_q[14:5] : {1'b0, alias_q[14:6]};
+
+  assign fraction_sum = 7'(start_fraction) + 7'(move_fraction ^ {6{move_down}}) + 7'(move_down);
+
+  always_ff @(posedge clk) begin
+    if (step == POSITIONS_SET) begin
+      start_fraction <= peak_start[5:0];
+      start_bin      <= peak_start[15:6];
+    end else if (move_fraction_step) begin
+      start_fraction <= fraction_sum[5:0];
+      start_carry    <= fraction_sum[6];
+    end else if (move_bin_step) begin
+      start_bin <= start_bin + (move_bin ^ {10{move_down}}) + 10'(start_carry);
+    end
+  end
+
+  // Positions p + (c - o) Dr other than the peak, lower first, or p - 1
+  // and p + 1 for an unrestricted root, five bits a step
+  logic       unit_alias;
+  logic       lower_double;
+  logic       upper_double;
+  logic [9:0] lower_magnitude;
+  logic [9:0] upper_magnitude;
+  logic       lower_negative;
+  logic       upper_negative;
+  logic [9:0] lower_position;
+  logic [9:0] upper_position;
+  logic       lower_carry;
+  logic       upper_carry;
+
+  always_ff @(posedge clk) begin
+    if (step == POSITIONS_SET) begin
+      unit_alias     <= restricted;
+      lower_double   <= restricted && (peak_offset == 2'b01);
+      upper_double   <= restricted && (peak_offset == 2'b11);
+      lower_negative <= !restricted || (peak_offset != 2'b11);
+      upper_negative <= restricted && (peak_offset == 2'b01);
+    end
+    if (step == POSITIONS) begin
+      {lower_carry, lower_position[4:0]} <= 6'(peak[4:0]) + 6'(lower_magnitude[4:0] ^ {5{lower_negative}}) +
+                                            6'(lower_negative);
+      {upper_carry, upper_position[4:0]} <= 6'(peak[4:0]) + 6'(upper_magnitude[4:0] ^ {5{upper_negative}}) +
+                                            6'(upper_negative);
+    end
+    if (step == POSITIONS + 8'd1) begin
+      lower_position[9:5] <= peak[9:5] + (lower_magnitude[9:5] ^ {5{lower_negative}}) + 5'(lower_carry);
+      upper_position[9:5] <= peak[9:5] + (upper_magnitude[9:5] ^ {5{upper_negative}}) + 5'(upper_carry);
+    end
+  end
+
+  assign lower_magnitude = !unit_alias ? 10'd1 : (lower_double ? {alias_bins, 1'b0} : 10'(alias_bins));
+  assign upper_magnitude = !unit_alias ? 10'd1 : (upper_double ? {alias_bins, 1'b0} : 10'(alias_bins));
+
+  // A window holds bin n when s <= 64 n < s + W_q, and never reaches past
+  // bin 1023 for any root (shown by enumeration in the model tests). It
+  // holds floor(W_q / 64) bins, plus one when s is whole and W_q is not,
+  // or when the two fractions add up to more than a bin. A position x
+  // is inside when x - floor(s / 64), taken mod 1024, is at least 1 for
+  // a start with a fraction and below floor(W_q / 64) + e, where e is
+  // the number of bins that the fractions add to the end. The difference
+  // is taken five bits a step.
+  logic [10:0] length_bins;
+  logic [5:0]  length_fraction;
+  logic [6:0]  end_fraction;
+  logic        evaluate;
+  logic        evaluate_end;
+  logic        evaluate_member;
+  logic        start_whole;
+  logic [1:0]  end_extra;
+  logic        extra_bin;
+  logic [9:0]  lower_offset;
+  logic [9:0]  upper_offset;
+  logic        lower_borrow;
+  logic        upper_borrow;
+  logic [10:0] end_offset;
+  logic        lower_inside;
+  logic        upper_inside;
+  logic [1:0]  extra_bins;
+
+  assign length_bins     = window_q[16:6];
+  assign length_fraction = window_q[5:0];
+  assign end_fraction    = 7'(start_fraction) + 7'(length_fraction);
+
+  always_ff @(posedge clk) begin
+    evaluate        <= (step == 8'd2) || (restricted && ((step == 8'd5) || (step == 8'd8)));
+    evaluate_end    <= evaluate;
+    evaluate_member <= evaluate_end;
+  end
+
+  always_ff @(posedge clk) begin
+    if (evaluate) begin
+      start_whole  <= (start_fraction == 6'd0);
+      end_extra    <= (end_fraction == 7'd0) ? 2'd0 : ((end_fraction > 7'd64) ? 2'd2 : 2'd1);
+      extra_bin    <= (start_fraction == 6'd0) ? (length_fraction != 6'd0) : (end_fraction > 7'd64);
+      {lower_borrow, lower_offset[4:0]} <= 6'(lower_position[4:0]) + {1'b0, ~start_bin[4:0]} + 6'd1;
+      {upper_borrow, upper_offset[4:0]} <= 6'(upper_position[4:0]) + {1'b0, ~start_bin[4:0]} + 6'd1;
+    end
+    if (evaluate_end) begin
+      lower_offset[9:5] <= lower_position[9:5] + ~start_bin[9:5] + 5'(lower_borrow);
+      upper_offset[9:5] <= upper_position[9:5] + ~start_bin[9:5] + 5'(upper_borrow);
+      end_offset        <= length_bins + 11'(end_extra);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (step == POSITIONS) begin
+      lower_inside <= 1'b0;
+      upper_inside <= 1'b0;
+      extra_bins   <= 2'd0;
+    end else if (evaluate_member) begin
+      if (((lower_offset != 10'd0) || start_whole) && (11'(lower_offset) < end_offset)) begin
+        lower_inside <= 1'b1;
+      end
+      if (((upper_offset != 10'd0) || start_whole) && (11'(upper_offset) < end_offset)) begin
+        upper_inside <= 1'b1;
+      end
+      extra_bins <= extra_bins + 2'(extra_bin);
+    end
+  end
+
+  // Loser records, one a step from the ring head. A record of v takes a
+  // bin off Bins(v), and a record of v won by another preamble takes
+  // the position in that bin out of SumThree's bins.
+  logic       loser_check;
+  logic       loser_take;
+  logic       loser_of_v;
+  logic       loser_lower;
+  logic       loser_upper;
+  logic       loser_other;
+  logic [2:0] losers;
+  logic       lower_lost;
+  logic       upper_lost;
+
+  assign loser_rotate = (step >= LOSERS_FIRST) && (step <= LOSERS_LAST);
+
+  always_ff @(posedge clk) begin
+    loser_check <= loser_rotate;
+    loser_take  <= loser_check;
+    if (loser_check) begin
+      loser_of_v  <= loser_valid && ({1'b0, loser_preamble} == peak_preamble);
+      loser_other <= !loser_same;
+      loser_lower <= (loser_bin == lower_position);
+      loser_upper <= (loser_bin == upper_position);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (step == POSITIONS) begin
+      losers     <= 3'd0;
+      lower_lost <= 1'b0;
+      upper_lost <= 1'b0;
+    end else if (loser_take && loser_of_v) begin
+      losers     <= losers + 3'd1;
+      lower_lost <= lower_lost || (loser_other && loser_lower);
+      upper_lost <= upper_lost || (loser_other && loser_upper);
+    end
+  end
+
+  // Members and the powers of the positions that are not members. For
+  // an unrestricted root only the neighbour that SumWinB takes counts.
+  logic        minus_larger;
+  logic        lower_member;
+  logic        upper_member;
+  logic [26:0] lower_power;
+  logic [26:0] upper_power;
+  logic [27:0] nonmember;
+  logic        nonmember_carry;
+  logic [1:0]  nonmember_part;
+  logic        nonmember_step;
+  logic [6:0]  lower_part;
+  logic [6:0]  upper_part;
+  logic [7:0]  part_sum;
+
+  always_ff @(posedge clk) begin
+    if (step == SUMS_READY) begin
+      minus_larger <= (power_minus > power_plus);
+    end
+    if (step == MEMBERS_READY) begin
+      lower_member <= peak_labelled && lower_inside && !lower_lost && (restricted || minus_larger);
+      upper_member <= peak_labelled && upper_inside && !upper_lost && (restricted || !minus_larger);
+    end
+  end
+
+  assign lower_power = restricted ? power_left : (minus_larger ? power_minus : 27'd0);
+  assign upper_power = restricted ? power_right : (minus_larger ? 27'd0 : power_plus);
+
+  // The sum is taken 7 bits a step over four steps.
+  always_ff @(posedge clk) begin
+    nonmember_step <= (step >= MEMBERS_READY) && (step < MEMBERS_READY + 8'd4);
+    nonmember_part <= 2'(step - MEMBERS_READY);
+  end
+
+  always_comb begin
+    lower_part = 7'd0;
+    upper_part = 7'd0;
+    for (int part = 0; part < 4; part++) begin
+      if (nonmember_part == 2'(part)) begin
+        lower_part = 7'(28'(lower_power) >> (7 * part));
+        upper_part = 7'(28'(upper_power) >> (7 * part));
+      end
+    end
+  end
+
+  assign part_sum = 8'(lower_member ? 7'd0 : lower_part) + 8'(upper_member ? 7'd0 : upper_part) +
+                    8'(nonmember_carry && (nonmember_part != 2'd0));
+
+  always_ff @(posedge clk) begin
+    if (nonmember_step) begin
+      nonmember       <= {part_sum[6:0], nonmember[27:7]};
+      nonmember_carry <= part_sum[7];
+    end
+  end
+
+  // NoiseDen = Bins(v) - |M|, at least 1, with Bins(v) the bins of the
+  // windows less the records of v. The bins of three windows are taken
+  // six bits a step.
+  logic [11:0]       window_bins;
+  logic              bins_carry;
+  logic signed [4:0] count_adjust;
+  logic [11:0]       count;
+  logic [11:0]       noise_den;
+
+  always_ff @(posedge clk) begin
+    if (step == POSITIONS_SET) begin
+      {bins_carry, window_bins[5:0]} <= restricted ? (7'(length_bins[5:0]) + 7'({length_bins[4:0], 1'b0}))
+                                                   : 7'(length_bins[5:0]);
+    end
+    if (step == POSITIONS) begin
+      window_bins[11:6] <= restricted ? (6'(length_bins[10:6]) + 6'(length_bins[10:5]) + 6'(bins_carry))
+                                      : 6'(length_bins[10:6]);
+    end
+    if (step == COUNT_ADJUST) begin
+      count_adjust <= 5'(extra_bins) - 5'(losers) - 5'd1 - 5'(lower_member) - 5'(upper_member);
+    end
+    if (step == COUNT_SUM) begin
+      count <= window_bins + 12'(signed'(count_adjust));
+    end
+    if (step == COUNT_READY) begin
+      noise_den <= (!peak_labelled || (count == 12'd0) || count[11]) ? 12'd1 : count;
+    end
+  end
+
   // -------------------------------------------------------------------
   // Window total
   // -------------------------------------------------------------------
   // Rotation step r shows chain entry r, and the entries this sweep
   // pushed are the last run_count of the 64. Every one of them whose
-  // preamble is that of the peak adds to the total.
+  // preamble is that of the peak adds to the total. The total starts
+  // from the powers of SumWinD's positions that lie outside SumThree's
+  // bins, so that SumThree less SumWinD, the existing NoiseNum, comes
+  // out as SumThree less only the positions among its bins.
+  //
+  // A position outside the preamble's windows was still taken off the
+  // noise in release 1.0. Adding it back at the start of the total keeps
+  // the wide subtraction of NoiseNum as it was.
 
   logic [7:0]  rotate_count;
   logic        fresh;
@@ -76,7 +382,7 @@ module prd_decision #(
 
   always_ff @(posedge clk) begin
     if (step == ROTATE_FIRST - 8'd1) begin
-      window_total <= 32'd0;
+      window_total <= 32'(nonmember[27:5]);
     end else if (rotate && fresh && peak_labelled && (run_head_preamble == peak_preamble)) begin
       window_total <= window_total + run_head_sum;
     end
@@ -95,7 +401,6 @@ module prd_decision #(
   logic [27:0] sum_win_b;
   logic [28:0] sum_win_d;
   logic [27:0] compare_sum;
-  logic [11:0] noise_den;
   logic [38:0] sum_three;
   logic [38:0] noise_num;
   logic [38:0] multiplicand_held;
@@ -105,15 +410,7 @@ module prd_decision #(
   assign sum_win_a     = 28'(peak_value) + alias_max;
   assign sum_win_b     = 28'(peak_value) + neighbour_max;
 
-  always_comb begin
-    if (restricted) begin
-      noise_den = 12'(window_bins) + 12'(window_bins) + 12'(window_bins) - 12'd3;
-    end else begin
-      noise_den = (window_bins > 11'd2) ? 12'(window_bins) - 12'd2 : 12'd1;
-    end
-  end
-
-  assign sum_three = 39'({window_total, 5'd0});
+  assign sum_three = 39'({window_total, nonmember[4:0]});
 
   always_ff @(posedge clk) begin
     if (step == SUMS_READY) begin
diff --git a/rtl/prd_peak_search.sv b/rtl/prd_peak_search.sv
index bd73ab9..feb3d18 100644
--- a/rtl/prd_peak_search.sv
+++ b/rtl/prd_peak_search.sv
@@ -22,6 +22,7 @@ module prd_peak_search (
   input  logic [1:0][5:0]  first_index,
   input  logic [1:0][15:0] first_start,
   input  logic             rotate,
+  input  logic             loser_rotate,
   output logic [9:0]       peak,
   output logic [26:0]      peak_value,
   output logic             peak_labelled,
@@ -32,7 +33,11 @@ module prd_peak_search (
   output logic [30:0]      slide_max,
   output logic [6:0]       run_count,
   output logic [31:0]      run_head_sum,
-  output logic [5:0]       run_head_preamble
+  output logic [5:0]       run_head_preamble,
+  output logic [9:0]       loser_bin,
+  output logic [4:0]       loser_preamble,
+  output logic             loser_same,
+  output logic             loser_valid
 );
 
   // -------------------------------------------------------------------
@@ -378,4 +383,60 @@ module prd_peak_search (
   assign run_head_sum      = run_sums[0][31:0];
   assign run_head_preamble = run_sums[0][37:32];
 
+  // -------------------------------------------------------------------
+  // Shared bins
+  // -------------------------------------------------------------------
+  // A bin held by two families goes to the first, and the other window
+  // loses it. The loss is kept as a record (bin, v of the loser, winner
+  // of the same v) in a ring of five, filled from the tail and rotated
+  // by the decision. No root has more than five shared bins or a bin in
+  // three windows, so a further record is dropped. Only restricted roots
+  // share bins, and their v (below 21) fits in five bits.
+  //
+  // The record is taken a cycle late, beside the registered label, so
+  // that the window compares do not drive the ring's enable. The bin
+  // count is one ahead by then.
+
+  logic        shared;
+  logic        shared_seen;
+  logic [5:0]  loser;
+  logic [5:0]  loser_seen;
+  logic        ring_step;
+  logic [9:0]  shared_bin;
+  logic [15:0] losers [5];
+  logic [4:0]  loser_held;
+
+  assign shared = power_valid && ((holds[0] && holds[1]) || (holds[2] && (holds[0] || holds[1])));
+  assign loser  = (holds[0] && holds[1]) ? track_preamble[1] : track_preamble[2];
+
+  always_ff @(posedge clk) begin
+    shared_seen <= shared;
+    loser_seen  <= loser;
+  end
+
+  assign shared_bin = bin - 10'd1;
+  assign ring_step  = loser_rotate || (shared_seen && !loser_held[0]);
+
+  always_ff @(posedge clk) begin
+    if (ring_step) begin
+      for (int e = 0; e < 4; e++) begin
+        losers[e] <= losers[e + 1];
+      end
+      losers[4] <= loser_rotate ? losers[0] : {loser_seen == window_label[5:0], loser_seen[4:0], shared_bin};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (start) begin
+      loser_held <= 5'd0;
+    end else if (ring_step) begin
+      loser_held <= {loser_rotate ? loser_held[0] : 1'b1, loser_held[4:1]};
+    end
+  end
+
+  assign loser_bin      = losers[0][9:0];
+  assign loser_preamble = losers[0][14:10];
+  assign loser_same     = losers[0][15];
+  assign loser_valid    = loser_held[0];
+
 endmodule
diff --git a/rtl/prd_root_setup.sv b/rtl/prd_root_setup.sv
index 37f68fc..7de0144 100644
--- a/rtl/prd_root_setup.sv
+++ b/rtl/prd_root_setup.sv
@@ -11,6 +11,7 @@ module prd_root_setup (
   input  logic             restricted,
   output logic             done,
   output logic [9:0]       inv,
+  output logic [14:0]      alias_q,
   output logic [12:0]      alias_q16,
   output logic [8:0]       alias_bins,
   output logic [16:0]      window_q,
@@ -414,6 +415,7 @@ module prd_root_setup (
     if (rst) begin
       done           <= 1'b0;
       inv            <= 10'd0;
+      alias_q        <= 15'd0;
       alias_q16      <= 13'd0;
       alias_bins     <= 9'd0;
       window_q       <= 17'd0;
@@ -432,6 +434,7 @@ module prd_root_setup (
       done <= busy && (count == RECUR_LAST);
       if (busy && (count == RECUR_LAST)) begin
         inv            <= inverse;
+        alias_q        <= alias_work;
         alias_q16      <= alias_round[14:2];
         alias_bins     <= alias_bin_round[14:6];
         window_q       <= window_work;
