// =====================================================================
// cancel_tb.sv   Unit testbench of the cancellation unit
// =====================================================================

module cancel_tb;

  parameter int CANCEL_LANES = 4;

  localparam int SWEEP_CYCLES = (CANCEL_LANES == 4) ? 1040 : 2064;
  localparam int FIT_CYCLES   = 113;
  localparam int TIMEOUT      = 4000;

  // -------------------------------------------------------------------
  // Clock and unit
  // -------------------------------------------------------------------

  logic clk = 1'b0;

  always #1 clk = ~clk;

  logic                 rst;
  logic                 sweep_start;
  logic                 sweep_first;
  logic                 sweep_done;
  logic                 fit_start;
  logic [2:0]           iteration;
  logic                 fit_done;
  logic                 record_valid;
  logic [191:0]         record;
  logic [12:0]          alias_q16;
  logic [8:0]           alias_bins;
  logic [16:0]          window_q;
  logic [10:0]          window_bins;
  logic [6:0]           num_windows;
  logic [16:0]          group_step;
  logic [16:0]          wrap_step;
  logic [5:0]           group_last;
  logic [5:0]           last_index;
  logic [1:0][5:0]      first_preamble;
  logic [1:0][5:0]      first_index;
  logic [1:0][15:0]     first_start;
  logic                 restricted;
  logic [3:0]           slide_len;
  logic [11:0]          k_a;
  logic [11:0]          k_b;
  logic [11:0]          k_c;
  logic [11:0]          k_d;
  logic [7:0]           k_e;
  logic [2:0]           root_slot;
  logic [5:0]           preamble_base;
  logic [7:0]           config_tag;
  logic [3:0]           pb_req;
  logic [3:0]           pb_we;
  logic [3:0][7:0]      pb_addr;
  logic [3:0][127:0]    pb_wdata;
  logic [3:0][127:0]    pb_rdata;

  prd_cancel #(
    .CANCEL_LANES (CANCEL_LANES)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .sweep_start    (sweep_start),
    .sweep_first    (sweep_first),
    .sweep_done     (sweep_done),
    .fit_start      (fit_start),
    .iteration      (iteration),
    .fit_done       (fit_done),
    .record_valid   (record_valid),
    .record         (record),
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
    .restricted     (restricted),
    .slide_len      (slide_len),
    .k_a            (k_a),
    .k_b            (k_b),
    .k_c            (k_c),
    .k_d            (k_d),
    .k_e            (k_e),
    .root_slot      (root_slot),
    .preamble_base  (preamble_base),
    .config_tag     (config_tag),
    .pb_req         (pb_req),
    .pb_we          (pb_we),
    .pb_addr        (pb_addr),
    .pb_wdata       (pb_wdata),
    .pb_rdata       (pb_rdata)
  );

  // The root values come from the root set-up, run after every reset
  logic [9:0]  root_u;
  logic [9:0]  root_n_cs;
  logic        setup_start;
  logic        setup_done;
  logic [9:0]  setup_inverse;
  logic [39:0] setup_phase;
  logic [39:0] setup_delta;

  prd_root_setup u_setup (
    .clk            (clk),
    .rst            (rst),
    .start          (setup_start),
    .u              (root_u),
    .n_cs           (root_n_cs),
    .restricted     (restricted),
    .done           (setup_done),
    .inv            (setup_inverse),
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
    .phase_init     (setup_phase),
    .delta_init     (setup_delta)
  );

  cancel_banks u_banks (
    .clk   (clk),
    .req   (pb_req),
    .we    (pb_we),
    .addr  (pb_addr),
    .wdata (pb_wdata),
    .rdata (pb_rdata)
  );

  // -------------------------------------------------------------------
  // Dump files
  // -------------------------------------------------------------------

  string        set_path;
  longint       config_values [string];
  longint       setup_values [string];
  longint       expected [string];
  logic [63:0]  expected_records [24];
  logic [127:0] expected_bank [256];
  int           errors = 0;
  int           checks = 0;

  task automatic read_values(input string path, ref longint values [string]);
    int     fd;
    string  name;
    longint value;
    values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(fd, "%s %d", name, value) == 2) begin
      values[name] = value;
    end
    if (!$feof(fd)) begin
      $fatal(1, "unparsed line in %s after %0d values", path, values.num());
    end
    $fclose(fd);
    if (values.num() == 0) begin
      $fatal(1, "no values in %s", path);
    end
  endtask

  // $readmemh leaves the array as it was when the file is missing
  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    $fclose(fd);
  endtask

  function automatic longint value_of(ref longint values [string], input string name);
    if (!values.exists(name)) begin
      $fatal(1, "value %s missing", name);
    end
    return values[name];
  endfunction

  // Four-state compare, so an unknown value is a mismatch too
  task automatic check(input string what, input logic signed [63:0] actual, input logic signed [63:0] wanted);
    checks++;
    if (actual !== wanted) begin
      errors++;
      if (errors <= 40) begin
        $display("MISMATCH %s: %0d, expected %0d", what, actual, wanted);
      end
    end
  endtask

  // -------------------------------------------------------------------
  // Root set-up
  // -------------------------------------------------------------------

  task automatic run_setup();
    int cycles;
    @(negedge clk);
    setup_start = 1'b1;
    @(negedge clk);
    setup_start = 1'b0;
    cycles = 1;
    while (!setup_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > TIMEOUT) begin
        $fatal(1, "setup_done missing");
      end
    end
    check("setup d16", alias_q16, value_of(setup_values, "d16"));
    check("setup dr", alias_bins, value_of(setup_values, "dr"));
    check("setup w_q", window_q, value_of(setup_values, "w_q"));
    check("setup wb", window_bins, value_of(setup_values, "wb"));
    check("setup nwin", num_windows, value_of(setup_values, "nwin"));
  endtask

  // -------------------------------------------------------------------
  // Sweeps
  // -------------------------------------------------------------------

  int sweep_cycles;
  int fit_cycles;

  task automatic run_sweep(input bit first);
    int cycles;
    u_banks.clear_counts();
    @(negedge clk);
    sweep_start = 1'b1;
    sweep_first = first;
    @(negedge clk);
    sweep_start = 1'b0;
    sweep_first = 1'b0;
    cycles = 1;
    while (!sweep_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > TIMEOUT) begin
        $fatal(1, "sweep_done missing");
      end
    end
    sweep_cycles = cycles;
    check("sweep cycles", cycles, SWEEP_CYCLES);
  endtask

  // Odd chain positions hold the complement
  function automatic logic [37:0] chain_entry(input int position);
    logic [37:0] stored;
    stored = dut.u_peak_search.run_sums[position];
    return (position % 2 == 1) ? ~stored : stored;
  endfunction

  task automatic check_sweep(input int i);
    int          runs;
    logic [37:0] entry;
    string file;
    string       prefix;
    file = $sformatf("%s/sweep%0d.txt", set_path, i);
    prefix = $sformatf("sweep %0d", i);
    read_values(file, expected);
    check({prefix, " peak"}, dut.peak, value_of(expected, "peak"));
    check({prefix, " peak_value"}, dut.peak_value, value_of(expected, "peak_value"));
    check({prefix, " mean"}, dut.mean, value_of(expected, "mean"));
    check({prefix, " slide_max"}, dut.slide_max, value_of(expected, "slide_max"));
    check({prefix, " peak_window"}, window_value(dut.peak_labelled, dut.peak_preamble), value_of(expected, "peak_window"));
    check({prefix, " peak_offset"}, 64'(signed'(dut.peak_offset)), value_of(expected, "peak_offset"));
    check({prefix, " peak_start"}, dut.peak_start, value_of(expected, "peak_start"));

    // The runs of this sweep are the last entries, in the order pushed
    runs = int'(value_of(expected, "runs"));
    check({prefix, " runs"}, dut.run_count, runs);
    for (int r = 0; r < runs && r < 64; r++) begin
      entry = chain_entry(64 - runs + r);
      check($sformatf("%s run_%0d_window", prefix, r), entry[37:32], value_of(expected, $sformatf("run_%0d_window", r)));
      check($sformatf("%s run_%0d_sum", prefix, r), entry[31:0], value_of(expected, $sformatf("run_%0d_sum", r)));
    end

    // The first sweep subtracts nothing and writes nothing back
    for (int b = 0; b < 4; b++) begin
      check($sformatf("sweep %0d bank %0d reads", i, b), u_banks.reads[b], 256);
      check($sformatf("sweep %0d bank %0d writes", i, b), u_banks.writes[b], (i == 0) ? 0 : 256);
    end
  endtask

  task automatic check_residual(input int i);
    for (int b = 0; b < 4; b++) begin
      require_file($sformatf("%s/residual%0d_pb%0d.hex", set_path, i, b));
      $readmemh($sformatf("%s/residual%0d_pb%0d.hex", set_path, i, b), expected_bank);
      for (int w = 0; w < 256; w++) begin
        for (int s = 0; s < 4; s++) begin
          check($sformatf("residual %0d bank %0d bin %0d I", i, b, 4 * w + s),
                64'(signed'(u_banks.memory[b][w][32 * s +: 16])),
                64'(signed'(expected_bank[w][32 * s +: 16])));
          check($sformatf("residual %0d bank %0d bin %0d Q", i, b, 4 * w + s),
                64'(signed'(u_banks.memory[b][w][32 * s + 16 +: 16])),
                64'(signed'(expected_bank[w][32 * s + 16 +: 16])));
        end
      end
    end
  endtask

  // -------------------------------------------------------------------
  // Fits
  // -------------------------------------------------------------------

  task automatic run_fit(input int i);
    int cycles;
    @(negedge clk);
    fit_start = 1'b1;
    iteration = 3'(i);
    @(negedge clk);
    fit_start = 1'b0;
    cycles = 1;
    while (!fit_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > TIMEOUT) begin
        $fatal(1, "fit_done missing");
      end
    end
    fit_cycles = cycles;
    check("fit cycles", cycles, FIT_CYCLES);
    check("record_valid", record_valid, 1);
    @(negedge clk);
    check("fit_done pulse", fit_done, 0);
  endtask

  function automatic logic signed [63:0] gain_part(input int a, input int c, input bit imaginary);
    logic [31:0] gain;
    gain = dut.gains[a][c];
    return imaginary ? 64'(signed'(gain[31:16])) : 64'(signed'(gain[15:0]));
  endfunction

  function automatic logic signed [63:0] window_value(input logic labelled, input logic [5:0] index);
    return (labelled === 1'b1) ? 64'(index) : ((labelled === 1'b0) ? -64'sd1 : 'x);
  endfunction

  task automatic check_fit(input int i);
    string names [3];
    string prefix;
    names[0] = "m1";
    names[1] = "0";
    names[2] = "p1";
    prefix = $sformatf("fit %0d", i);
    read_values($sformatf("%s/fit%0d.txt", set_path, i), expected);

    check({prefix, " pm"}, dut.power_minus, value_of(expected, "pm"));
    check({prefix, " pp"}, dut.power_plus, value_of(expected, "pp"));
    check({prefix, " pl"}, dut.power_left, value_of(expected, "pl"));
    check({prefix, " pr"}, dut.power_right, value_of(expected, "pr"));
    check({prefix, " delta"}, 64'(dut.u_fit.delta), value_of(expected, "delta"));
    check({prefix, " tau_peak"}, dut.delay, value_of(expected, "tau_peak"));
    check({prefix, " centre"}, 64'(signed'(dut.peak_offset)), value_of(expected, "centre"));
    for (int c = 0; c < 3; c++) begin
      check({prefix, " n_", names[c]}, dut.component_bins[c], value_of(expected, {"n_", names[c]}));
      check({prefix, " f_", names[c]}, 64'(dut.component_offsets[c]) - 64'd8, value_of(expected, {"f_", names[c]}));
    end
    for (int a = 0; a < 4; a++) begin
      for (int c = 0; c < 3; c++) begin
        string key;
        key = $sformatf("g_a%0d_c%s", a, names[c]);
        check({prefix, " ", key, "_re"}, gain_part(a, c, 1'b0), value_of(expected, {key, "_re"}));
        check({prefix, " ", key, "_im"}, gain_part(a, c, 1'b1), value_of(expected, {key, "_im"}));
      end
    end

    check({prefix, " sum_win_a"}, dut.u_decision.sum_win_a, value_of(expected, "sum_win_a"));
    check({prefix, " sum_win_b"}, dut.u_decision.sum_win_b, value_of(expected, "sum_win_b"));
    check({prefix, " sum_win_d"}, dut.u_decision.sum_win_d, value_of(expected, "sum_win_d"));
    check({prefix, " v_m"}, window_value(dut.peak_labelled, dut.peak_preamble), value_of(expected, "v_m"));
    check({prefix, " sum_three"}, dut.u_decision.sum_three, value_of(expected, "sum_three"));
    check({prefix, " noise_num"}, dut.u_decision.noise_num, value_of(expected, "noise_num"));
    check({prefix, " noise_den"}, dut.u_decision.noise_den, value_of(expected, "noise_den"));
    check({prefix, " step_1"}, dut.u_decision.step_1, value_of(expected, "step_1"));
    check({prefix, " step_d"}, dut.u_decision.step_d, value_of(expected, "step_d"));
    check({prefix, " step_e"}, dut.u_decision.step_e, value_of(expected, "step_e"));
    check({prefix, " in_window"}, dut.u_decision.in_window, value_of(expected, "in_window"));
    check({prefix, " detected"}, dut.u_decision.detected, value_of(expected, "detected"));
    check({prefix, " timing_advance"}, dut.u_decision.timing_advance, value_of(expected, "timing_advance"));
    check({prefix, " preamble_index"}, dut.u_decision.preamble_index, value_of(expected, "preamble_index"));
    check({prefix, " metric"}, dut.u_decision.metric, value_of(expected, "metric"));

    for (int beat = 0; beat < 3; beat++) begin
      check($sformatf("%s record beat %0d", prefix, beat), record[64 * beat +: 64], expected_records[3 * i + beat]);
    end
  endtask

  // -------------------------------------------------------------------
  // Port rules
  // -------------------------------------------------------------------
  // No bank is touched while the unit is idle.

  int idle_requests = 0;

  always @(negedge clk) begin
    if (!rst && !dut.sweep_running && !dut.fit_running && (pb_req != 4'd0)) begin
      idle_requests <= idle_requests + 1;
    end
  end

  // -------------------------------------------------------------------
  // Reset in mid-sweep
  // -------------------------------------------------------------------
  // With +reset_at=N a first sweep, a fit and N cycles of the next sweep
  // run before rst is asserted for four cycles. No bank may be requested
  // and no done may come from the second reset cycle on. The banks are
  // then loaded again, the root set-up runs again as after a core reset,
  // and the whole sequence must pass as usual.

  task automatic reset_in_sweep(input int at);
    run_sweep(1'b1);
    run_fit(0);
    @(negedge clk);
    sweep_start = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
    repeat (at) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    for (int c = 0; c < 4; c++) begin
      @(negedge clk);
      check("requests in reset", pb_req, 0);
      check("sweep_done in reset", sweep_done, 0);
      check("fit_done in reset", fit_done, 0);
    end
    rst = 1'b0;
    for (int b = 0; b < 4; b++) begin
      u_banks.load(b, $sformatf("%s/pb%0d.hex", set_path, b));
    end
    run_setup();
    repeat (3) @(negedge clk);
  endtask

  // -------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------

  int reset_at;

  initial begin
    if (!$value$plusargs("set=%s", set_path)) begin
      $fatal(1, "no +set=DIR given");
    end
    read_values({set_path, "/config.txt"}, config_values);
    read_values({set_path, "/setup.txt"}, setup_values);
    require_file({set_path, "/records.hex"});
    $readmemh({set_path, "/records.hex"}, expected_records);

    root_u        = 10'(value_of(config_values, "u"));
    root_n_cs     = 10'(value_of(config_values, "n_cs"));
    restricted    = 1'(value_of(config_values, "restricted"));
    slide_len     = 4'(value_of(config_values, "slide_len"));
    k_a           = 12'(value_of(config_values, "k_a"));
    k_b           = 12'(value_of(config_values, "k_b"));
    k_c           = 12'(value_of(config_values, "k_c"));
    k_d           = 12'(value_of(config_values, "k_d"));
    k_e           = 8'(value_of(config_values, "k_e"));
    root_slot     = 3'(value_of(config_values, "root_slot"));
    preamble_base = 6'(value_of(config_values, "preamble_base"));
    config_tag    = 8'(value_of(config_values, "config_tag"));

    for (int b = 0; b < 4; b++) begin
      require_file($sformatf("%s/pb%0d.hex", set_path, b));
      u_banks.load(b, $sformatf("%s/pb%0d.hex", set_path, b));
    end

    rst         = 1'b1;
    setup_start = 1'b0;
    sweep_start = 1'b0;
    sweep_first = 1'b0;
    fit_start   = 1'b0;
    iteration   = 3'd0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    run_setup();
    repeat (3) @(negedge clk);

    if ($value$plusargs("reset_at=%d", reset_at)) begin
      reset_in_sweep(reset_at);
    end

    run_sweep(1'b1);
    check_sweep(0);
    for (int i = 0; i < 8; i++) begin
      repeat (2) @(negedge clk);
      run_fit(i);
      check_fit(i);
      repeat (2) @(negedge clk);
      run_sweep(1'b0);
      check_sweep(i + 1);
      check_residual(i + 1);
    end
    check("idle requests", idle_requests, 0);

    $display("FIGURE sweep_cycles %0d", sweep_cycles);
    $display("FIGURE fit_cycles %0d", fit_cycles);
    // Every set compares some 66,000 values; far fewer means a part was skipped
    if (checks < 60000) begin
      errors++;
      $display("MISMATCH only %0d checks ran", checks);
    end
    if (errors == 0) begin
      $display("PASS %s lanes %0d: %0d checks", set_path, CANCEL_LANES, checks);
      $finish;
    end else begin
      $display("FAIL %s lanes %0d: %0d of %0d checks", set_path, CANCEL_LANES, errors, checks);
      $fatal(1, "mismatches");
    end
  end

endmodule
