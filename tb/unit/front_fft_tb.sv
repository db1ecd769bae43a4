// =====================================================================
// front_fft_tb.sv   Inverse transform against the model dumps
// =====================================================================

module front_fft_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic         wb0_req;
  logic         wb0_we;
  logic [7:0]   wb0_addr;
  logic [127:0] wb0_wdata;
  logic [127:0] wb0_rdata;
  logic         wb1_req;
  logic         wb1_we;
  logic [7:0]   wb1_addr;
  logic [127:0] wb1_wdata;
  logic [127:0] wb1_rdata;
  logic         pb_req;
  logic         pb_we;
  logic [7:0]   pb_addr;
  logic [127:0] pb_wdata;
  logic [127:0] pb_rdata;
  logic         done;

  int failures;

  always #5 clk = !clk;

  prd_fft dut (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .wb0_req   (wb0_req),
    .wb0_we    (wb0_we),
    .wb0_addr  (wb0_addr),
    .wb0_wdata (wb0_wdata),
    .wb0_rdata (wb0_rdata),
    .wb1_req   (wb1_req),
    .wb1_we    (wb1_we),
    .wb1_addr  (wb1_addr),
    .wb1_wdata (wb1_wdata),
    .wb1_rdata (wb1_rdata),
    .pb_req    (pb_req),
    .pb_we     (pb_we),
    .pb_addr   (pb_addr),
    .pb_wdata  (pb_wdata),
    .done      (done)
  );

  front_sram_model u_wb0 (
    .clk   (clk),
    .req   (wb0_req),
    .we    (wb0_we),
    .addr  (wb0_addr),
    .wdata (wb0_wdata),
    .rdata (wb0_rdata)
  );

  front_sram_model u_wb1 (
    .clk   (clk),
    .req   (wb1_req),
    .we    (wb1_we),
    .addr  (wb1_addr),
    .wdata (wb1_wdata),
    .rdata (wb1_rdata)
  );

  front_sram_model u_pb (
    .clk   (clk),
    .req   (pb_req),
    .we    (pb_we),
    .addr  (pb_addr),
    .wdata (pb_wdata),
    .rdata (pb_rdata)
  );

  // Control outputs must be known from the first cycle after reset
  always @(posedge clk) begin
    if (!rst && $isunknown({wb0_req, wb0_we, wb1_req, wb1_we, pb_req, pb_we, done})) begin
      $error("unknown control output");
      failures++;
    end
  end

  // -------------------------------------------------------------------
  // Pass tracking
  // -------------------------------------------------------------------
  // Pass p (1 to 10) must read 256 words of its source bank and write
  // 256 words of its destination, never touch the other bank, and write
  // every word at most 9 cycles after the first read of its butterfly
  // group. The pass advances after its 256th write.

  logic [127:0] expected [11][256];
  bit           check_pass [11];
  string        cases;
  int           cycle;
  int           pass;
  int           pass_reads;
  int           pass_writes;
  int           read_cycle [256];
  int           last_read;
  int           longest_path;
  int           longest_gap;
  int           pass_checked;

  function automatic int partner(input int p, input int word);
    if (p <= 2) begin
      return word;
    end
    return word ^ (1 << (p - 3));
  endfunction

  task automatic bank_error(input string text);
    $error("pass %0d cycle %0d: %s", pass, cycle, text);
    failures++;
  endtask

  int previous_read;

  always @(posedge clk) begin
    int source;
    int path;
    int word;
    bit read_now;
    bit write_now;
    cycle++;

    // done must follow the last write of pass 10
    if (done && (pass >= 1) && ((pass != 11) || pb_req)) begin
      bank_error("done before the last profile write");
    end

    if (pass >= 1 && pass <= 10) begin
      source    = (pass % 2 == 1) ? 0 : 1;
      read_now  = (wb0_req && !wb0_we) || (wb1_req && !wb1_we);
      write_now = (wb0_req && wb0_we) || (wb1_req && wb1_we) || (pb_req && pb_we);

      // bank roles
      if (wb0_req && !wb0_we && source != 0) bank_error("read of WB0");
      if (wb1_req && !wb1_we && source != 1) bank_error("read of WB1");
      if (wb0_req && wb0_we && (pass == 10 || source != 1)) bank_error("write of WB0");
      if (wb1_req && wb1_we && (pass == 10 || source != 0)) bank_error("write of WB1");
      if (pb_req && (pass != 10 || !pb_we)) bank_error("profile bank access");

      // reads
      if (read_now) begin
        word = (wb0_req && !wb0_we) ? int'(wb0_addr) : int'(wb1_addr);
        if (pass_reads == 0 && previous_read > 0) begin
          if (cycle - previous_read - 1 > longest_gap) longest_gap = cycle - previous_read - 1;
        end
        read_cycle[word] = cycle;
        last_read = cycle;
        pass_reads++;
        if (pass_reads > 256) bank_error("more than 256 reads");
      end

      // writes
      if (write_now) begin
        word = (wb0_req && wb0_we) ? int'(wb0_addr) : (wb1_req && wb1_we) ? int'(wb1_addr) : int'(pb_addr);
        path = cycle - ((read_cycle[word] < read_cycle[partner(pass, word)]) ? read_cycle[word] : read_cycle[partner(pass, word)]);
        if (path > longest_path) longest_path = path;
        if (path > 9) bank_error($sformatf("word %0d written %0d cycles after its first read", word, path));
        pass_writes++;
        if (pass_writes == 256) begin
          if (pass_reads != 256) bank_error($sformatf("%0d reads", pass_reads));
          previous_read = last_read;
          pass_checked  = pass;
          pass++;
          pass_reads  = 0;
          pass_writes = 0;
        end
      end
    end
  end

  // -------------------------------------------------------------------
  // Edge case reference
  // -------------------------------------------------------------------
  // The sample stream cannot bring a pass to its saturation bound, so a
  // synthetic image of full-scale values is transformed here with the
  // arithmetic of the specification and the twiddle table of the RTL.

  logic [8:0]         table_index;
  logic signed [15:0] table_cosine;
  logic signed [15:0] table_sine;
  longint             twiddle_cosine [512];
  longint             twiddle_sine   [512];

  prd_twiddle_rom u_table (
    .index  (table_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  task automatic read_table();
    for (int t = 0; t < 512; t++) begin
      table_index = 9'(t);
      #1;
      twiddle_cosine[t] = longint'(table_cosine);
      twiddle_sine[t]   = longint'(table_sine);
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
    case (state[2:0])
      3'd0:    return 16'h7FFF;
      3'd1:    return 16'h8000;
      3'd2:    return 16'h8001;
      3'd3:    return 16'h4000;
      3'd4:    return 16'hC000;
      3'd5:    return 16'h0000;
      default: return state[31:16];
    endcase
  endfunction

  task automatic make_edge_case(input logic [31:0] seed);
    longint       re [1024];
    longint       im [1024];
    longint       new_re [1024];
    longint       new_im [1024];
    logic [31:0]  state;
    state = seed;
    for (int n = 0; n < 1024; n++) begin
      re[n] = longint'($signed(edge_value(state)));
      im[n] = longint'($signed(edge_value(state)));
    end
    for (int p = 0; p <= 10; p++) begin
      if (p > 0) begin
        int h;
        h = 1 << (p - 1);
        for (int i = 0; i < 1024; i++) begin
          if ((i & h) == 0) begin
            int     j;
            int     t;
            longint product_re;
            longint product_im;
            j = i + h;
            t = (i % h) * (512 / h);
            product_re = twiddle_cosine[t] * re[j] - twiddle_sine[t] * im[j];
            product_im = twiddle_cosine[t] * im[j] + twiddle_sine[t] * re[j];
            new_re[i] = round_saturate(re[i] * 16384 + product_re);
            new_im[i] = round_saturate(im[i] * 16384 + product_im);
            new_re[j] = round_saturate(re[i] * 16384 - product_re);
            new_im[j] = round_saturate(im[i] * 16384 - product_im);
          end
        end
        re = new_re;
        im = new_im;
      end
      for (int w = 0; w < 256; w++) begin
        for (int s = 0; s < 4; s++) begin
          expected[p][w][32 * s +: 32] = {16'(im[4 * w + s]), 16'(re[4 * w + s])};
        end
      end
      check_pass[p] = 1'b1;
    end
  endtask

  // -------------------------------------------------------------------
  // Model sets
  // -------------------------------------------------------------------
  // Antenna 0 of a set has every pass, antennas 1 to 3 the profile only.

  localparam string SETS [4] = '{"transform_u1", "transform_u129", "transform_u370", "transform_u838"};

  task automatic read_image(input string path, input int p);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    $fclose(file);
    $readmemh(path, expected[p]);
    check_pass[p] = 1'b1;
  endtask

  task automatic load_set(input string set, input int antenna);
    string folder;
    folder = {cases, "/", set};
    for (int p = 0; p <= 10; p++) begin
      check_pass[p] = 1'b0;
    end
    read_image($sformatf("%s/wb0_ant%0d.hex", folder, antenna), 0);
    if (antenna == 0) begin
      for (int p = 1; p <= 10; p++) begin
        read_image($sformatf("%s/pass%02d_ant0.hex", folder, p), p);
      end
    end
    read_image($sformatf("%s/pb%0d.hex", folder, antenna), 10);
  endtask

  // -------------------------------------------------------------------
  // One transform
  // -------------------------------------------------------------------

  int cycles;
  int first_cycles;
  int runs;

  task automatic compare_bank(input string name, input int p);
    if (!check_pass[p]) begin
      return;
    end
    for (int w = 0; w < 256; w++) begin
      logic [127:0] actual;
      actual = (p == 10) ? u_pb.mem[w] : (p % 2 == 1) ? u_wb1.mem[w] : u_wb0.mem[w];
      if (actual !== expected[p][w]) begin
        $error("%s pass %0d: word %0d is %h, expected %h", name, p, w, actual, expected[p][w]);
        failures++;
      end
    end
  endtask

  task automatic run_case(input string name);
    int checked;
    for (int w = 0; w < 256; w++) begin
      u_wb0.mem[w]  = expected[0][w];
      u_wb1.mem[w]  = {4{32'hDEAD_BEEF}};
      u_pb.mem[w]   = {4{32'hBEEF_DEAD}};
      read_cycle[w] = 0;
    end
    pass          = 1;
    pass_reads    = 0;
    pass_writes   = 0;
    previous_read = 0;
    pass_checked  = 0;
    checked       = 0;

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start  = 1'b0;
    cycles = 1;
    while (!done) begin
      // Compare each pass once its last write is in the bank. The bank
      // is next written two passes later.
      if ((pass_checked > checked) && (pass_checked < 10)) begin
        repeat (3) @(negedge clk);
        cycles += 3;
        checked++;
        compare_bank(name, checked);
        continue;
      end
      @(negedge clk);
      cycles++;
      if (cycles > 10000) begin
        $error("%s: no done", name);
        failures++;
        return;
      end
    end
    repeat (3) @(negedge clk);
    while (checked < pass_checked) begin
      checked++;
      compare_bank(name, checked);
    end
    if (checked != 10) begin
      $error("%s: %0d passes seen", name, checked);
      failures++;
    end
    @(negedge clk);
    if (done) begin
      $error("%s: done longer than one cycle", name);
      failures++;
    end
    if (first_cycles < 0) begin
      first_cycles = cycles;
    end else if (cycles != first_cycles) begin
      $error("%s: %0d cycles, first case took %0d", name, cycles, first_cycles);
      failures++;
    end
    runs++;
    $display("transform %s: %0d cycles", name, cycles);
    pass = 0;
  endtask

  // A reset in mid-transform must clear every request, and the next
  // transform must be exact.
  task automatic abort_run(input int after);
    pass = 0;
    for (int w = 0; w < 256; w++) begin
      u_wb0.mem[w] = expected[0][w];
      u_wb1.mem[w] = '0;
      u_pb.mem[w]  = '0;
    end
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (after) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    for (int n = 0; n < 20; n++) begin
      if (wb0_req || wb1_req || pb_req || done) begin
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
    cycle        = 0;
    longest_path = 0;
    longest_gap  = 0;
    pass         = 0;
    runs         = 0;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit";
    end
    read_table();
    repeat (3) @(negedge clk);
    rst = 1'b0;

    load_set(SETS[0], 0);
    abort_run(700);
    foreach (SETS[i]) begin
      for (int a = 0; a < 4; a++) begin
        load_set(SETS[i], a);
        run_case($sformatf("%s antenna %0d", SETS[i], a));
      end
    end
    for (int seed = 1; seed <= 4; seed++) begin
      make_edge_case(32'(seed) * 32'h9E37_79B9);
      run_case($sformatf("full-scale image %0d", seed));
    end

    $display("FIGURE transform_cycles %0d", first_cycles);
    $display("FIGURE butterfly_path_cycles %0d", longest_path);
    $display("FIGURE pass_gap_cycles %0d", longest_gap);
    $display("transform: %0d runs", runs);
    $display("transform: %0d mismatches", failures);
    if (failures != 0) begin
      $fatal(1, "transform failed");
    end
    $finish;
  end

endmodule
