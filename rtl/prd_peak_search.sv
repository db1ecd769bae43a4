// =====================================================================
// prd_peak_search.sv   Sweep statistics of the combined power
// =====================================================================

module prd_peak_search (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        power_valid,
  input  logic [26:0] power,
  input  logic        finish,
  input  logic [3:0]  slide_len,
  input  logic [16:0] window_q,
  input  logic [6:0]  num_windows,
  input  logic        rotate,
  output logic [9:0]  peak,
  output logic [26:0] peak_value,
  output logic [26:0] mean,
  output logic [30:0] slide_max,
  output logic [31:0] window_head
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
  // Strictly greater, so the first bin of equal maxima is kept.

  always_ff @(posedge clk) begin
    if (start) begin
      peak       <= 10'd0;
      peak_value <= 27'd0;
    end else if (power_valid && (power > peak_value)) begin
      peak       <= bin;
      peak_value <= power;
    end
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
  // Window of the bin
  // -------------------------------------------------------------------
  // Windows 1 to num_windows - 1 are met in falling order towards bin
  // 1023. The next window starts where 64 n reaches next_start, and a
  // window is at least two bins long, so one comparison a bin is enough.

  logic [17:0] first_start;
  logic [17:0] next_start;
  logic [6:0]  candidate;
  logic [15:0] position;
  logic        in_zero;
  logic        crossing;
  logic [6:0]  label;
  logic        labelled;

  // 65536 - (num_windows - 1) W_q, in two cycles from static inputs
  logic [6:0]  windows_before;
  logic [20:0] offset_low;
  logic [19:0] offset_high;

  assign windows_before = num_windows - 7'd1;

  always_ff @(posedge clk) begin
    offset_low  <= 21'(windows_before[3:0]) * 21'(window_q);
    offset_high <= 20'(windows_before[6:4]) * 20'(window_q);
    first_start <= 18'd65536 - 18'(offset_low) - 18'({offset_high, 4'd0});
  end

  assign position = {bin, 6'd0};
  assign in_zero  = (17'(position) < window_q);
  assign crossing = (18'(position) >= next_start);

  always_comb begin
    if (in_zero) begin
      label = 7'd0;
    end else if (crossing) begin
      label = candidate - 7'd1;
    end else begin
      label = candidate;
    end
  end

  assign labelled = in_zero || (label < num_windows);

  always_ff @(posedge clk) begin
    if (start) begin
      next_start <= first_start;
      candidate  <= num_windows;
    end else if (power_valid && crossing) begin
      next_start <= next_start + 18'(window_q);
      candidate  <= candidate - 7'd1;
    end
  end

  // -------------------------------------------------------------------
  // Window sums
  // -------------------------------------------------------------------

  logic        window_step;
  logic [26:0] window_power;
  logic [6:0]  window_label;
  logic        window_labelled;
  logic        open;
  logic [6:0]  open_label;
  logic [36:0] window_total;
  logic        push;

  always_ff @(posedge clk) begin
    window_power    <= power;
    window_label    <= label;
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

  // The sums form a chain in the order the windows close: window 0,
  // then num_windows - 1 down to 1. The decision rotates the chain once
  // to read the three sums it needs. The chain has its own clock gate,
  // which saves a hold multiplexer on each of its 2,048 flip-flops, and
  // its odd entries hold the complement, like the power history above.
  logic [31:0] window_sums [64];
  logic        chain_clk;

  prd_clock_gate u_chain_gate (
    .clk       (clk),
    .enable    (push || rotate || rst),
    .scan_en   (scan_en),
    .gated_clk (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    for (int v = 0; v < 63; v++) begin
      window_sums[v] <= ~window_sums[v + 1];
    end
    window_sums[63] <= rotate ? ~window_sums[0] : ~window_total[36:5];
  end

  assign window_head = window_sums[0];

endmodule
