// =====================================================================
// front_labeller_tb.sv   Window count and bin labels against the model
// =====================================================================

module front_labeller_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // -------------------------------------------------------------------
  // Root set-up and peak search
  // -------------------------------------------------------------------

  logic             setup_start = 1'b0;
  logic [9:0]       u = 10'd0;
  logic [9:0]       n_cs = 10'd0;
  logic             restricted = 1'b0;
  logic             setup_done;
  logic [9:0]       inv;
  logic [12:0]      alias_q16;
  logic [8:0]       alias_bins;
  logic [16:0]      window_q;
  logic [10:0]      window_bins;
  logic [6:0]       num_windows;
  logic [16:0]      group_step;
  logic [16:0]      wrap_step;
  logic [5:0]       group_last;
  logic [5:0]       last_index;
  logic [1:0][5:0]  first_preamble;
  logic [1:0][5:0]  first_index;
  logic [1:0][15:0] first_start;
  logic [39:0]      phase_init;
  logic [39:0]      delta_init;

  prd_root_setup u_setup (
    .clk            (clk),
    .rst            (rst),
    .start          (setup_start),
    .u              (u),
    .n_cs           (n_cs),
    .restricted     (restricted),
    .done           (setup_done),
    .inv            (inv),
    .alias_q16      (alias_q16),
    .alias_bins     (alias_bins),
    .window_q       (window_q),
    .window_bins    (window_bins),
    .num_windows    (num_windows),
    .group_step     (group_step),
    .wrap_step      (wrap_step),
    .group_last     (group_last),
    .last_index     (last_index),
    .first_preamble (first_preamble),
    .first_index    (first_index),
    .first_start    (first_start),
    .phase_init     (phase_init),
    .delta_init     (delta_init)
  );

  logic        sweep_start = 1'b0;
  logic        power_valid = 1'b0;
  logic [26:0] power = 27'd0;
  logic        finish = 1'b0;
  logic [9:0]  peak;
  logic [26:0] peak_value;
  logic        peak_labelled;
  logic [5:0]  peak_preamble;
  logic [1:0]  peak_offset;
  logic [15:0] peak_start;
  logic [26:0] mean;
  logic [30:0] slide_max;
  logic [6:0]  run_count;
  logic [31:0] run_head_sum;
  logic [5:0]  run_head_preamble;

  prd_peak_search u_search (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .start             (sweep_start),
    .power_valid       (power_valid),
    .power             (power),
    .finish            (finish),
    .slide_len         (4'd7),
    .restricted        (restricted),
    .window_q          (window_q),
    .group_step        (group_step),
    .wrap_step         (wrap_step),
    .group_last        (group_last),
    .last_index        (last_index),
    .num_windows       (num_windows),
    .first_preamble    (first_preamble),
    .first_index       (first_index),
    .first_start       (first_start),
    .rotate            (1'b0),
    .peak              (peak),
    .peak_value        (peak_value),
    .peak_labelled     (peak_labelled),
    .peak_preamble     (peak_preamble),
    .peak_offset       (peak_offset),
    .peak_start        (peak_start),
    .mean              (mean),
    .slide_max         (slide_max),
    .run_count         (run_count),
    .run_head_sum      (run_head_sum),
    .run_head_preamble (run_head_preamble)
  );

  // -------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------

  int failures = 0;
  int checks   = 0;

  task automatic check(input string what, input longint actual, input longint wanted);
    checks++;
    if (actual != wanted) begin
      failures++;
      if (failures <= 40) begin
        $display("MISMATCH %s: %0d, expected %0d", what, actual, wanted);
      end
    end
  endtask

  // -------------------------------------------------------------------
  // Model runs
  // -------------------------------------------------------------------
  // A line of window_runs.txt holds u, N_CS, restricted, Nwin, n_shift,
  // d_start, n_group, n_bar and the number of runs, then first bin, last
  // bin, v, offset and start of each run.

  typedef int fields_t[$];

  function automatic fields_t split(input string line);
    fields_t values;
    int      value;
    int      sign;
    bit      in_number;
    value  = 0;
    sign   = 1;
    in_number = 1'b0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "-") begin
        sign = -1;
      end else if (line[i] >= "0" && line[i] <= "9") begin
        value  = 10 * value + (line[i] - "0");
        in_number = 1'b1;
      end else begin
        if (in_number) begin
          values.push_back(sign * value);
        end
        value  = 0;
        sign   = 1;
        in_number = 1'b0;
      end
    end
    if (in_number) begin
      values.push_back(sign * value);
    end
    return values;
  endfunction

  // -------------------------------------------------------------------
  // One configuration
  // -------------------------------------------------------------------

  bit          want_labelled [1024];
  int          want_preamble [1024];
  int          want_offset [1024];
  int          want_start [1024];
  logic [26:0] powers [1024];
  int          configurations = 0;
  int          labelled_bins = 0;
  int          alias_bins_seen = 0;

  task automatic run_setup(input string name, input fields_t f);
    int cycles;
    @(negedge clk);
    u           = 10'(f[0]);
    n_cs        = 10'(f[1]);
    restricted  = 1'(f[2]);
    setup_start = 1'b1;
    @(negedge clk);
    setup_start = 1'b0;
    cycles = 1;
    while (!setup_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        $fatal(1, "%s: no done", name);
      end
    end
    check({name, " set-up cycles"}, cycles, 1609);
    check({name, " count"}, num_windows, f[3]);
    if (f[4] != 0) begin
      check({name, " n_shift"}, u_setup.group_size, f[4]);
      check({name, " d_start"}, u_setup.group_spacing, f[5]);
      check({name, " n_group"}, u_setup.group_count, f[6]);
      check({name, " n_bar"}, u_setup.extra_count, f[7]);
    end
  endtask

  // Every bin is fed at one a cycle or one every two cycles, as with four
  // or two lanes. The peak bin carries the largest power, and every 16th
  // configuration runs on zero power, where the peak stays at bin 0.
  task automatic run_sweep(input string name, input fields_t f, input int serial);
    int     runs;
    int     peak_bin;
    int     gap;
    int     entry;
    longint total;
    logic [31:0] seed;
    logic [37:0] stored;
    logic [37:0] value;

    seed = 32'(serial) * 32'd2654435761 + 32'd12345;
    for (int n = 0; n < 1024; n++) begin
      seed      = seed * 32'd1664525 + 32'd1013904223;
      powers[n] = (serial % 16 == 15) ? 27'd0 : 27'(seed[31:6]);
    end
    peak_bin = (serial * 389 + 17) % 1024;
    if (serial % 16 != 15) begin
      powers[peak_bin] = 27'h7FFFFFF;
    end else begin
      peak_bin = 0;
    end
    gap = serial % 2;

    @(negedge clk);
    sweep_start = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
    repeat (2) @(negedge clk);
    for (int n = 0; n < 1024; n++) begin
      power_valid = 1'b1;
      power       = powers[n];
      check($sformatf("%s bin %0d", name, n), u_search.bin, n);
      check($sformatf("%s bin %0d labelled", name, n), u_search.labelled, want_labelled[n]);
      if (want_labelled[n]) begin
        labelled_bins++;
        if (want_offset[n] != 0) begin
          alias_bins_seen++;
        end
        check($sformatf("%s bin %0d v", name, n), u_search.label[5:0], want_preamble[n]);
        check($sformatf("%s bin %0d offset", name, n), signed'(u_search.label[7:6]), want_offset[n]);
        check($sformatf("%s bin %0d start", name, n), u_search.label_start, want_start[n]);
      end
      @(negedge clk);
      if (gap == 1) begin
        power_valid = 1'b0;
        @(negedge clk);
      end
    end
    power_valid = 1'b0;
    @(negedge clk);
    finish = 1'b1;
    @(negedge clk);
    finish = 1'b0;
    repeat (2) @(negedge clk);

    // Runs in bin order, the last pushed at chain entry 63
    runs = f[8];
    check({name, " runs"}, run_count, runs);
    for (int r = 0; r < runs && r < 64; r++) begin
      total = 0;
      for (int n = f[9 + 5 * r]; n <= f[10 + 5 * r]; n++) begin
        total += longint'(powers[n]);
      end
      entry  = 64 - runs + r;
      stored = u_search.run_sums[entry];
      value  = (entry % 2 == 1) ? ~stored : stored;
      check($sformatf("%s run %0d v", name, r), value[37:32], f[11 + 5 * r]);
      check($sformatf("%s run %0d sum", name, r), value[31:0], total >> 5);
    end

    check({name, " peak"}, peak, peak_bin);
    check({name, " peak labelled"}, peak_labelled, want_labelled[peak_bin]);
    check({name, " peak v"}, peak_preamble, want_labelled[peak_bin] ? want_preamble[peak_bin] : 0);
    check({name, " peak offset"}, signed'(peak_offset), want_labelled[peak_bin] ? want_offset[peak_bin] : 0);
    check({name, " peak start"}, peak_start, want_labelled[peak_bin] ? want_start[peak_bin] : 0);
  endtask

  // -------------------------------------------------------------------
  // Test
  // -------------------------------------------------------------------

  initial begin
    string   cases;
    string   path;
    string   line;
    string   name;
    int      fd;
    int      line_number;
    fields_t f;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit";
    end
    path = {cases, "/window_runs.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if ((line.len() == 0) || (line[0] == "#") || (line[0] == "\n")) begin
        continue;
      end
      f = split(line);
      if ((f.size() < 9) || (f.size() != 9 + 5 * f[8])) begin
        $fatal(1, "%s line %0d: unreadable", path, line_number);
      end
      name = $sformatf("u %0d n_cs %0d restricted %0d", f[0], f[1], f[2]);

      for (int n = 0; n < 1024; n++) begin
        want_labelled[n] = 1'b0;
        want_preamble[n] = 0;
        want_offset[n]   = 0;
        want_start[n]    = 0;
      end
      for (int r = 0; r < f[8]; r++) begin
        if ((f[9 + 5 * r] < 0) || (f[10 + 5 * r] > 1023) || (f[9 + 5 * r] > f[10 + 5 * r])) begin
          $fatal(1, "%s line %0d: run %0d out of range", path, line_number, r);
        end
        for (int n = f[9 + 5 * r]; n <= f[10 + 5 * r]; n++) begin
          want_labelled[n] = 1'b1;
          want_preamble[n] = f[11 + 5 * r];
          want_offset[n]   = f[12 + 5 * r];
          want_start[n]    = f[13 + 5 * r];
        end
      end

      run_setup(name, f);
      run_sweep(name, f, configurations);
      configurations++;
    end
    $fclose(fd);

    $display("labeller: %0d configurations, %0d labelled bins, %0d of them in alias windows",
             configurations, labelled_bins, alias_bins_seen);
    if (configurations < 2000 || alias_bins_seen == 0) begin
      failures++;
      $display("MISMATCH only %0d configurations read", configurations);
    end
    $display("labeller: %0d checks", checks);
    $display("labeller: %0d mismatches", failures);
    if (failures != 0) begin
      $fatal(1, "labeller failed");
    end
    $finish;
  end

endmodule
