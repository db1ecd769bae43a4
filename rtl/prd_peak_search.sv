// =====================================================================
// prd_peak_search.sv   Sweep statistics of the combined power
// =====================================================================

module prd_peak_search (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  input  logic             power_valid,
  input  logic [26:0]      power,
  input  logic             finish,
  input  logic [3:0]       slide_len,
  input  logic             restricted,
  input  logic [16:0]      window_q,
  input  logic [16:0]      group_step,
  input  logic [16:0]      wrap_step,
  input  logic [5:0]       group_last,
  input  logic [5:0]       last_index,
  input  logic [6:0]       num_windows,
  input  logic [1:0][5:0]  first_preamble,
  input  logic [1:0][5:0]  first_index,
  input  logic [1:0][15:0] first_start,
  input  logic             rotate,
  output logic [9:0]       peak,
  output logic [26:0]      peak_value,
  output logic             peak_labelled,
  output logic [5:0]       peak_preamble,
  output logic [1:0]       peak_offset,
  output logic [15:0]      peak_start,
  output logic [26:0]      mean,
  output logic [30:0]      slide_max,
  output logic [6:0]       run_count,
  output logic [31:0]      run_head_sum,
  output logic [5:0]       run_head_preamble
);

  // -------------------------------------------------------------------
  // Bin count
  // -------------------------------------------------------------------

  logic [9:0] bin;

  always_ff @(posedge clk) begin
    if (start) begin
      bin <= 10'd0;
    end else if (power_valid) begin
      bin <= bin + 10'd1;
    end
  end

  // -------------------------------------------------------------------
  // Running maximum
  // -------------------------------------------------------------------
  // Strictly greater, so the first bin of equal maxima is kept. The
  // label of the peak follows a cycle later, from the registered label
  // of the bin, so the compare drives only one more flip-flop.

  logic peak_taken;

  always_ff @(posedge clk) begin
    if (start) begin
      peak       <= 10'd0;
      peak_value <= 27'd0;
    end else if (power_valid && (power > peak_value)) begin
      peak       <= bin;
      peak_value <= power;
    end
  end

  always_ff @(posedge clk) begin
    peak_taken <= power_valid && (power > peak_value);
  end

  // -------------------------------------------------------------------
  // Mean
  // -------------------------------------------------------------------

  logic [36:0] total;

  always_ff @(posedge clk) begin
    if (start) begin
      total <= 37'd0;
    end else if (power_valid) begin
      total <= total + 37'(power);
    end
  end

  assign mean = total[36:10];

  // -------------------------------------------------------------------
  // Sliding sum
  // -------------------------------------------------------------------
  // The sum over the last slide_len bins is kept as a running sum, so
  // one power enters and the one slide_len bins back leaves.

  logic [26:0]        recent [15];
  logic [26:0]        leaving;
  logic signed [27:0] slide_step;
  logic               slide_valid;
  logic               slide_full;
  logic [30:0]        slide_sum;
  logic               slide_check;
  logic               recent_clk;

  prd_clock_gate u_recent_gate (
    .clk       (clk),
    .enable    (power_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (recent_clk)
  );

  // Odd entries hold the complement. The flip-flops have an inverted
  // output only, so each stage then feeds the next without an inverter.
  always_ff @(posedge recent_clk) begin
    recent[0] <= power;
    for (int i = 1; i < 15; i++) begin
      recent[i] <= ~recent[i - 1];
    end
  end

  always_comb begin
    leaving = 27'd0;
    for (int i = 0; i < 15; i++) begin
      if ((4'(i + 1) == slide_len) && (bin >= 10'(slide_len))) begin
        leaving = (i % 2 == 1) ? ~recent[i] : recent[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    slide_step <= 28'(power) - 28'(leaving);
    slide_full <= (bin >= 10'(slide_len - 4'd1));
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      slide_valid <= 1'b0;
    end else begin
      slide_valid <= power_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slide_sum   <= 31'd0;
      slide_check <= 1'b0;
    end else begin
      if (slide_valid) begin
        slide_sum <= slide_sum + 31'(slide_step);
      end
      slide_check <= slide_valid && slide_full;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slide_max <= 31'd0;
    end else if (slide_check && (slide_sum > slide_max)) begin
      slide_max <= slide_sum;
    end
  end

  // -------------------------------------------------------------------
  // Window trackers
  // -------------------------------------------------------------------
  // Family 0 holds the preambles' own windows, family 1 the aliases at
  // +D and family 2 those at -D, the last two for restricted roots only.
  // Each tracker holds the first window of its family, in bin order,
  // that ends after the bin, with its start and its start + W_q - 64.
  // A window is at least two bins long (W_q >= 156) and the windows of a
  // family do not overlap, so one step a bin, taken when the next bin
  // reaches the window end, keeps every tracker ahead of the bins.

  logic [15:0]      position;
  logic [2:0]       family_on;
  logic [2:0]       holds;
  logic [2:0][5:0]  track_preamble;
  logic [2:0][5:0]  track_index;
  logic [2:0][16:0] track_start;
  logic [2:0][17:0] track_limit;

  assign position     = {bin, 6'd0};
  assign family_on[0] = (num_windows != 7'd0);
  assign family_on[1] = restricted && family_on[0];
  assign family_on[2] = restricted && family_on[0];

  for (genvar f = 0; f < 3; f++) begin : g_family
    logic [5:0]  origin_preamble;
    logic [5:0]  origin_index;
    logic [16:0] origin_start;
    logic [16:0] step;
    logic        passing;

    if (f == 0) begin : g_own
      assign origin_preamble = 6'd0;
      assign origin_index    = 6'd0;
      assign origin_start    = 17'd0;
    end else begin : g_alias
      assign origin_preamble = first_preamble[f - 1];
      assign origin_index    = first_index[f - 1];
      assign origin_start    = 17'(first_start[f - 1]);
    end

    // From v to v - 1, or from v = 0 on to v = Nwin - 1
    always_comb begin
      if (track_preamble[f] == 6'd0) begin
        step = wrap_step;
      end else if (track_index[f] == 6'd0) begin
        step = group_step;
      end else begin
        step = window_q;
      end
    end

    assign passing  = (18'(position) >= track_limit[f]);
    assign holds[f] = family_on[f] && (17'(position) >= track_start[f]);

    always_ff @(posedge clk) begin
      if (start) begin
        track_preamble[f] <= origin_preamble;
        track_index[f]    <= origin_index;
        track_start[f]    <= origin_start;
        track_limit[f]    <= 18'(origin_start) + 18'(window_q) - 18'd64;
      end else if (power_valid && passing) begin
        track_start[f] <= track_start[f] + step;
        track_limit[f] <= track_limit[f] + 18'(step);
        if (track_preamble[f] == 6'd0) begin
          track_preamble[f] <= 6'(num_windows - 7'd1);
          track_index[f]    <= last_index;
        end else if (track_index[f] == 6'd0) begin
          track_preamble[f] <= track_preamble[f] - 6'd1;
          track_index[f]    <= group_last;
        end else begin
          track_preamble[f] <= track_preamble[f] - 6'd1;
          track_index[f]    <= track_index[f] - 6'd1;
        end
      end
    end
  end

  // -------------------------------------------------------------------
  // Label of the bin
  // -------------------------------------------------------------------
  // The first family in the order 0, +D, -D whose window holds the bin.
  // The label is (v, offset), with the offset as a two-bit signed value,
  // and an unlabelled bin reads as v = 0 with start 0.

  logic [7:0]  label;
  logic [15:0] label_start;
  logic        labelled;

  always_comb begin
    label       = 8'd0;
    label_start = 16'd0;
    if (holds[2]) begin
      label       = {2'b11, track_preamble[2]};
      label_start = track_start[2][15:0];
    end
    if (holds[1]) begin
      label       = {2'b01, track_preamble[1]};
      label_start = track_start[1][15:0];
    end
    if (holds[0]) begin
      label       = {2'b00, track_preamble[0]};
      label_start = track_start[0][15:0];
    end
  end

  assign labelled = |holds;

  // -------------------------------------------------------------------
  // Run sums
  // -------------------------------------------------------------------
  // A run is a stretch of consecutive bins with one label, and each run
  // pushes its sum and its v into the chain when it ends.

  logic        window_step;
  logic [26:0] window_power;
  logic [7:0]  window_label;
  logic [15:0] window_start;
  logic        window_labelled;
  logic        open;
  logic [7:0]  open_label;
  logic [36:0] window_total;
  logic        push;

  always_ff @(posedge clk) begin
    window_power    <= power;
    window_label    <= label;
    window_start    <= label_start;
    window_labelled <= labelled;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      window_step <= 1'b0;
    end else begin
      window_step <= power_valid;
    end
  end

  always_comb begin
    if (finish) begin
      push = open;
    end else begin
      push = window_step && open && (!window_labelled || (window_label != open_label));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || finish) begin
      open <= 1'b0;
    end else if (window_step) begin
      open <= window_labelled;
    end
  end

  always_ff @(posedge clk) begin
    if (window_step) begin
      open_label <= window_label;
      if (open && (window_label == open_label)) begin
        window_total <= window_total + 37'(window_power);
      end else begin
        window_total <= 37'(window_power);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      run_count <= 7'd0;
    end else if (push) begin
      run_count <= run_count + 7'd1;
    end
  end

  // Before the first bin the peak is bin 0, whose label is v = 0 in
  // family 0 whenever the root has a window.
  always_ff @(posedge clk) begin
    if (start) begin
      peak_labelled <= family_on[0];
      peak_preamble <= 6'd0;
      peak_offset   <= 2'b00;
      peak_start    <= 16'd0;
    end else if (peak_taken) begin
      peak_labelled <= window_labelled;
      peak_preamble <= window_label[5:0];
      peak_offset   <= window_label[7:6];
      peak_start    <= window_start;
    end
  end

  // The sums form a chain in the order the runs end, the last at entry
  // 63, and run_count tells how many of them this sweep pushed. A sweep
  // ends at most 64 runs, so none is lost. The decision rotates the
  // chain once to add up the runs it needs. The chain has its own clock
  // gate, which saves a hold multiplexer on each of its 2,432
  // flip-flops, and its odd entries hold the complement, like the power
  // history above.
  logic [37:0] run_sums [64];
  logic        chain_clk;

  prd_clock_gate u_chain_gate (
    .clk       (clk),
    .enable    (push || rotate || rst),
    .scan_en   (scan_en),
    .gated_clk (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    for (int r = 0; r < 63; r++) begin
      run_sums[r] <= ~run_sums[r + 1];
    end
    run_sums[63] <= rotate ? ~run_sums[0] : ~{open_label[5:0], window_total[36:5]};
  end

  assign run_head_sum      = run_sums[0][31:0];
  assign run_head_preamble = run_sums[0][37:32];

endmodule
