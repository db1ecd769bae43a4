// =====================================================================
// prd_root_setup.sv   Root inverse, alias offsets and window sizes
// =====================================================================

module prd_root_setup (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [9:0]  u,
  input  logic [9:0]  n_cs,
  output logic        done,
  output logic [9:0]  inv,
  output logic [12:0] alias_q16,
  output logic [8:0]  alias_bins,
  output logic [16:0] window_q,
  output logic [10:0] window_bins,
  output logic [6:0]  num_windows,
  output logic [39:0] phase_init,
  output logic [39:0] delta_init
);

  // -------------------------------------------------------------------
  // Schedule
  // -------------------------------------------------------------------
  // Cycle numbers count from the start pulse. The search tests p = count
  // in cycles 1 to 838, and the recurrence is at k = count - 840.

  localparam logic [10:0] SEARCH_LAST   = 11'd838;
  localparam logic [10:0] PREPARE       = 11'd839;
  localparam logic [10:0] RECUR_FIRST   = 11'd840;
  localparam logic [10:0] RECUR_LAST    = 11'd1608;
  localparam logic [10:0] WINDOW_DONE   = 11'd27;
  localparam logic [10:0] COUNT_DONE    = 11'd54;
  localparam logic [10:0] ALIAS_DONE    = 11'd867;
  localparam logic [9:0]  ROOT_LENGTH   = 10'd839;
  localparam logic [15:0] HALF_DIVISOR  = 16'd419;

  logic        busy;
  logic [10:0] count;
  logic [9:0]  u_held;
  logic [9:0]  n_cs_held;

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
      u_held    <= u;
      n_cs_held <= n_cs;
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
  // Divider
  // -------------------------------------------------------------------
  // One restoring divider, a quotient bit a cycle, runs three jobs:
  // W_q and 839 / N_CS during the search, D_q during the recurrence.

  logic [25:0] dividend;
  logic [10:0] remainder;
  logic [9:0]  divisor;
  logic [10:0] trial;
  logic        fits;
  logic [16:0] window_work;
  logic [9:0]  count_work;
  logic [14:0] alias_work;

  assign trial = {remainder[9:0], dividend[25]};
  assign fits  = (trial >= {1'b0, divisor});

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
    end else if (busy) begin
      dividend  <= {dividend[24:0], fits};
      remainder <= fits ? 11'(trial - {1'b0, divisor}) : trial;
    end
  end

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
      done        <= 1'b0;
      inv         <= 10'd0;
      alias_q16   <= 13'd0;
      alias_bins  <= 9'd0;
      window_q    <= 17'd0;
      window_bins <= 11'd0;
      num_windows <= 7'd0;
      phase_init  <= 40'd0;
      delta_init  <= 40'd0;
    end else begin
      done <= busy && (count == RECUR_LAST);
      if (busy && (count == RECUR_LAST)) begin
        inv         <= inverse;
        alias_q16   <= alias_round[14:2];
        alias_bins  <= alias_bin_round[14:6];
        window_q    <= window_work;
        window_bins <= window_round[16:6];
        num_windows <= (count_work > 10'd64) ? 7'd64 : count_work[6:0];
        phase_init  <= {phase, phase_kept};
        delta_init  <= {delta, delta_kept};
      end
    end
  end

endmodule
