// =====================================================================
// front_root_setup_tb.sv   Root set-up against the model tables
// =====================================================================

module front_root_setup_tb;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             start = 1'b0;
  logic [9:0]       u = 10'd0;
  logic [9:0]       n_cs = 10'd0;
  logic             restricted = 1'b0;
  logic             done;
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

  int failures;

  always #5 clk = !clk;

  prd_root_setup dut (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .u              (u),
    .n_cs           (n_cs),
    .restricted     (restricted),
    .done           (done),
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

  // Outputs must be known from the first cycle after reset
  always @(posedge clk) begin
    if (!rst && $isunknown({done, inv, alias_q16, alias_bins, window_q, window_bins, num_windows, group_step, wrap_step,
                            group_last, last_index, first_preamble, first_index, first_start, phase_init, delta_init})) begin
      $error("unknown output");
      failures++;
    end
  end

  // -------------------------------------------------------------------
  // Model tables
  // -------------------------------------------------------------------
  // root_value[u] = {inv, d16, dr, phase_init, delta_init} and
  // window_value[n_cs] = {w_q, wb, nwin} of an unrestricted root, as the
  // outputs pack them. The windows of restricted roots are checked by
  // the labeller test.

  logic [111:0] root_value   [1024];
  logic [34:0]  window_value [1024];
  bit           root_known   [1024];
  bit           window_known [1024];
  string        cases;

  function automatic bit is_comment(input string line);
    return (line.len() == 0) || (line[0] == "#") || (line[0] == "\n");
  endfunction

  task automatic read_roots(input string path);
    int    file;
    int    fields;
    int    r;
    int    inverse;
    int    d_u;
    int    d_q;
    int    d16;
    int    dr;
    int    p [4];
    int    d [4];
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (is_comment(line)) begin
        continue;
      end
      fields = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d", r, inverse, d_u, d_q, d16, dr,
                       p[0], p[1], p[2], p[3], d[0], d[1], d[2], d[3]);
      if (fields != 14 || r < 1 || r > 838) begin
        $fatal(1, "%s: unreadable line '%s'", path, line);
      end
      root_value[r] = {10'(inverse), 13'(d16), 9'(dr), 10'(p[3]), 10'(p[2]), 10'(p[1]), 10'(p[0]),
                       10'(d[3]), 10'(d[2]), 10'(d[1]), 10'(d[0])};
      root_known[r] = 1'b1;
    end
    $fclose(file);
  endtask

  task automatic read_windows(input string path);
    int    file;
    int    fields;
    int    n;
    int    w_q;
    int    wb;
    int    nwin;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (is_comment(line)) begin
        continue;
      end
      fields = $sscanf(line, "%d %d %d %d", n, w_q, wb, nwin);
      if (fields != 4 || n < 2 || n > 839) begin
        $fatal(1, "%s: unreadable line '%s'", path, line);
      end
      window_value[n] = {17'(w_q), 11'(wb), 7'(nwin)};
      window_known[n] = 1'b1;
    end
    $fclose(file);
  endtask

  // -------------------------------------------------------------------
  // One root
  // -------------------------------------------------------------------

  int          cycles;
  int          first_cycles;
  logic [146:0] held;
  logic [101:0] layout_held;

  function automatic logic [146:0] outputs();
    return {inv, alias_q16, alias_bins, phase_init, delta_init, window_q, window_bins, num_windows};
  endfunction

  function automatic logic [101:0] layout();
    return {group_step, wrap_step, group_last, last_index, first_preamble, first_index, first_start};
  endfunction

  task automatic run_root(input int root, input int shift_length);
    logic [146:0] expected;
    expected = {root_value[root], window_value[shift_length]};
    held     = outputs();
    layout_held = layout();
    @(negedge clk);
    u     = 10'(root);
    n_cs  = 10'(shift_length);
    start = 1'b1;
    @(negedge clk);
    start  = 1'b0;
    u      = 10'h3FF;
    n_cs   = 10'h3FF;
    cycles = 1;
    while (!done) begin
      if ((outputs() !== held) || (layout() !== layout_held)) begin
        $error("u %0d: outputs changed before done", root);
        failures++;
        held = outputs();
        layout_held = layout();
      end
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        $error("u %0d: no done", root);
        failures++;
        return;
      end
    end
    if (outputs() !== expected) begin
      $error("u %0d n_cs %0d: outputs %h, model %h", root, shift_length, outputs(), expected);
      failures++;
    end
    if (first_cycles < 0) begin
      first_cycles = cycles;
    end else if (cycles != first_cycles) begin
      $error("u %0d n_cs %0d: %0d cycles, first root took %0d", root, shift_length, cycles, first_cycles);
      failures++;
    end
    @(negedge clk);
    if (done) begin
      $error("u %0d: done longer than one cycle", root);
      failures++;
    end
  endtask

  // -------------------------------------------------------------------
  // Test
  // -------------------------------------------------------------------
  // Every u runs once, with N_CS = (7 u mod 838) + 2, which takes every
  // N_CS from 2 to 839 once because 7 and 838 are coprime.

  initial begin
    int shift_length;
    failures     = 0;
    first_cycles = -1;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit";
    end
    read_roots({cases, "/setup_roots.txt"});
    read_windows({cases, "/setup_windows.txt"});
    for (int r = 1; r <= 838; r++) begin
      if (!root_known[r] || !window_known[r + 1]) begin
        $fatal(1, "model tables miss u or N_CS %0d", r);
      end
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;

    // A reset in mid-search must leave no done behind it.
    @(negedge clk);
    u     = 10'd5;
    n_cs  = 10'd13;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (400) @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    repeat (2000) begin
      @(negedge clk);
      if (done) begin
        $error("done after a reset in mid-search");
        failures++;
      end
    end

    for (int r = 1; r <= 838; r++) begin
      shift_length = ((7 * r) % 838) + 2;
      run_root(r, shift_length);
    end

    // Nothing may change once the unit is idle.
    held = outputs();
    layout_held = layout();
    repeat (5000) begin
      @(negedge clk);
      if (done || (outputs() !== held) || (layout() !== layout_held)) begin
        $error("done or an output change while idle");
        failures++;
        held = outputs();
        layout_held = layout();
      end
    end

    $display("FIGURE root_setup_cycles %0d", first_cycles);
    $display("root set-up: 838 roots run");
    $display("root set-up: %0d mismatches", failures);
    if (failures != 0) begin
      $fatal(1, "root set-up failed");
    end
    $finish;
  end

endmodule
