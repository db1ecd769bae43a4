// =====================================================================
// front_correlator_tb.sv   Correlator against the model dumps
// =====================================================================

module front_correlator_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic [1:0]   antenna = 2'd0;
  logic [9:0]   inv = 10'd0;
  logic [39:0]  phase_init = 40'd0;
  logic [39:0]  delta_init = 40'd0;
  logic         ib_req;
  logic [7:0]   ib_addr;
  logic [127:0] ib_rdata;
  logic         wb_req;
  logic         wb_we;
  logic [7:0]   wb_addr;
  logic [127:0] wb_wdata;
  logic [127:0] wb_rdata;
  logic         done;

  localparam string SETS [4] = '{"transform_u1", "transform_u129", "transform_u370", "transform_u838"};

  int failures;

  always #5 clk = !clk;

  prd_correlator dut (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .antenna    (antenna),
    .inv        (inv),
    .phase_init (phase_init),
    .delta_init (delta_init),
    .ib_req     (ib_req),
    .ib_addr    (ib_addr),
    .ib_rdata   (ib_rdata),
    .wb_req     (wb_req),
    .wb_we      (wb_we),
    .wb_addr    (wb_addr),
    .wb_wdata   (wb_wdata),
    .done       (done)
  );

  front_sram_model u_ib (
    .clk   (clk),
    .req   (ib_req),
    .we    (1'b0),
    .addr  (ib_addr),
    .wdata (128'd0),
    .rdata (ib_rdata)
  );

  front_sram_model u_wb0 (
    .clk   (clk),
    .req   (wb_req),
    .we    (wb_we),
    .addr  (wb_addr),
    .wdata (wb_wdata),
    .rdata (wb_rdata)
  );

  // Control outputs must be known from the first cycle after reset
  always @(posedge clk) begin
    if (!rst && $isunknown({ib_req, wb_req, wb_we, done})) begin
      $error("unknown control output");
      failures = failures + 1;
    end
  end

  // -------------------------------------------------------------------
  // Port checks
  // -------------------------------------------------------------------

  int reads;
  int writes;
  int written [256];

  always @(posedge clk) begin
    if (done && (wb_req || (writes != 256))) begin
      $error("done before the last work-bank write");
      failures = failures + 1;
    end
    if (ib_req) begin
      reads = reads + 1;
      if (ib_addr > 8'd209) begin
        $error("read of input buffer word %0d", ib_addr);
        failures = failures + 1;
      end
    end
    if (wb_req) begin
      writes = writes + 1;
      written[wb_addr] = written[wb_addr] + 1;
      if (!wb_we) begin
        $error("work bank read by the correlator");
        failures = failures + 1;
      end
    end
  end

  logic [127:0] input_words [256];
  logic [127:0] expected    [256];

  // -------------------------------------------------------------------
  // Full-scale reference
  // -------------------------------------------------------------------
  // The model sets stay below half scale, so full-scale input buffers
  // are also correlated here, from the closed form of the phase
  // phi(k) = 420 (inv k^2 + k) mod 839 and the table of the RTL.

  logic [8:0]         table_index;
  logic signed [15:0] table_cosine;
  logic signed [15:0] table_sine;
  longint             zc_cosine [420];
  longint             zc_sine   [420];

  prd_zc_rom u_table (
    .index  (table_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  task automatic read_table();
    for (int p = 0; p < 420; p++) begin
      table_index = 9'(p);
      #1;
      zc_cosine[p] = longint'(table_cosine);
      zc_sine[p]   = longint'(table_sine);
    end
  endtask

  function automatic longint round_saturate(input longint value);
    longint half;
    half = (value + 64'sd16384) >>> 15;
    if (half > 32767) return 32767;
    if (half < -32767) return -32767;
    return half;
  endfunction

  function automatic logic [15:0] edge_value(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    case (state[1:0])
      2'd0:    return 16'h7FFF;
      2'd1:    return 16'h8000;
      2'd2:    return 16'h8001;
      default: return state[31:16];
    endcase
  endfunction

  task automatic make_edge_case(input logic [31:0] seed, input longint root_inverse);
    logic [31:0] state;
    longint      x_re;
    longint      x_im;
    longint      c;
    longint      sn;
    longint      phase;
    int          k;
    int          point;
    state = seed;
    for (int w = 0; w < 256; w++) begin
      input_words[w] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (4 * w + slot < 839) begin
          input_words[w][32 * slot +: 16]      = edge_value(state);
          input_words[w][32 * slot + 16 +: 16] = edge_value(state);
        end
      end
    end
    for (int r = 0; r < 256; r++) begin
      for (int slot = 0; slot < 4; slot++) begin
        k     = r + 256 * {slot[0], slot[1]};
        point = 4 * {r[0], r[1], r[2], r[3], r[4], r[5], r[6], r[7]} + slot;
        if (k >= 839) begin
          expected[point / 4][32 * (point % 4) +: 32] = '0;
          continue;
        end
        phase = (420 * ((root_inverse * longint'(k) * longint'(k) + longint'(k)) % 839)) % 839;
        if (phase < 420) begin
          c  = zc_cosine[int'(phase)];
          sn = zc_sine[int'(phase)];
        end else begin
          c  = zc_cosine[int'(839 - phase)];
          sn = -zc_sine[int'(839 - phase)];
        end
        x_re = longint'($signed(input_words[k / 4][32 * (k % 4) +: 16]));
        x_im = longint'($signed(input_words[k / 4][32 * (k % 4) + 16 +: 16]));
        expected[point / 4][32 * (point % 4) +: 16]      = 16'(round_saturate(x_re * c + x_im * sn));
        expected[point / 4][32 * (point % 4) + 16 +: 16] = 16'(round_saturate(x_im * c - x_re * sn));
      end
    end
  endtask

  // -------------------------------------------------------------------
  // Cases
  // -------------------------------------------------------------------
  // Each set holds one root of the model: setup.txt, ib<a>.hex and
  // wb0_ant<a>.hex for antennas 0 to 3.

  string        cases;
  int           cycles;
  int           first_cycles;
  int           runs;

  task automatic read_setup(input string path);
    int    file;
    int    value;
    int    found;
    string line;
    string name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    found = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s %d", name, value) != 2) begin
        continue;
      end
      for (int m = 0; m < 4; m++) begin
        if (name == $sformatf("phase_init_%0d", m)) begin
          phase_init[10 * m +: 10] = 10'(value);
          found++;
        end
        if (name == $sformatf("delta_init_%0d", m)) begin
          delta_init[10 * m +: 10] = 10'(value);
          found++;
        end
      end
      if (name == "inv") begin
        inv = 10'(value);
        found++;
      end
    end
    $fclose(file);
    if (found != 9) begin
      $fatal(1, "%s: %0d of the 9 set-up values found", path, found);
    end
  endtask

  task automatic read_image(input string path, output logic [127:0] image [256]);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    $fclose(file);
    $readmemh(path, image);
  endtask

  task automatic load_set(input string set, input int antenna_number);
    string folder;
    folder = {cases, "/", set};
    read_image($sformatf("%s/ib%0d.hex", folder, antenna_number), input_words);
    read_image($sformatf("%s/wb0_ant%0d.hex", folder, antenna_number), expected);
    read_setup({folder, "/setup.txt"});
  endtask

  task automatic run_case(input string set, input int antenna_number);
    logic [9:0]  inv_held;
    logic [39:0] phase_held;
    logic [39:0] delta_held;
    inv_held   = inv;
    phase_held = phase_init;
    delta_held = delta_init;
    for (int w = 0; w < 256; w++) begin
      u_ib.mem[w]  = input_words[w];
      u_wb0.mem[w] = {4{32'hDEAD_BEEF}};
      written[w]   = 0;
    end
    reads  = 0;
    writes = 0;

    @(negedge clk);
    inv        = inv_held;
    phase_init = phase_held;
    delta_init = delta_held;
    antenna    = 2'(antenna_number);
    start   = 1'b1;
    @(negedge clk);
    start  = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        $error("%s antenna %0d: no done", set, antenna_number);
        failures++;
        return;
      end
    end
    // The set-up values must hold until done, and need not after it.
    inv        = 10'h3FF;
    phase_init = '1;
    delta_init = '1;
    repeat (4) @(negedge clk);

    for (int w = 0; w < 256; w++) begin
      if (u_wb0.mem[w] !== expected[w]) begin
        $error("%s antenna %0d: WB0 word %0d is %h, model %h", set, antenna_number, w, u_wb0.mem[w], expected[w]);
        failures++;
      end
      if (written[w] != 1) begin
        $error("%s antenna %0d: WB0 word %0d written %0d times", set, antenna_number, w, written[w]);
        failures++;
      end
    end
    if (reads != 839) begin
      $error("%s antenna %0d: %0d input-buffer reads, 839 expected", set, antenna_number, reads);
      failures++;
    end
    if (first_cycles < 0) begin
      first_cycles = cycles;
    end else if (cycles != first_cycles) begin
      $error("%s antenna %0d: %0d cycles, first case took %0d", set, antenna_number, cycles, first_cycles);
      failures++;
    end
    runs++;
    $display("correlator %s antenna %0d: %0d cycles, %0d reads, %0d writes", set, antenna_number, cycles, reads, writes);
  endtask

  // A reset in mid-run must clear every request, and the next run must
  // be exact.
  task automatic abort_run(input int after);
    for (int w = 0; w < 256; w++) begin
      u_ib.mem[w]  = input_words[w];
      u_wb0.mem[w] = '0;
    end
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (after) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    for (int n = 0; n < 20; n++) begin
      if (ib_req || wb_req || done) begin
        $error("request or done %0d cycles into the reset", n);
        failures++;
      end
      if (n == 1) begin
        rst = 1'b0;
      end
      @(negedge clk);
    end
  endtask

  initial begin
    failures     = 0;
    first_cycles = -1;
    runs         = 0;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit";
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;
    read_table();
    load_set(SETS[0], 0);
    abort_run(600);
    foreach (SETS[i]) begin
      for (int a = 0; a < 4; a++) begin
        load_set(SETS[i], a);
        run_case(SETS[i], a);
      end
    end
    foreach (SETS[i]) begin
      load_set(SETS[i], 0);
      make_edge_case(32'(i + 1) * 32'h9E37_79B9, longint'(inv));
      run_case({SETS[i], " full scale"}, i);
    end

    $display("FIGURE correlator_cycles %0d", first_cycles);
    $display("correlator: %0d runs", runs);
    $display("correlator: %0d mismatches", failures);
    if (failures != 0) begin
      $fatal(1, "correlator failed");
    end
    $finish;
  end

endmodule
