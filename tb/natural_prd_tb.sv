// =====================================================================
// natural_prd_tb.sv   Self-checking top-level testbench
// =====================================================================

`timescale 1ns/1ps

module natural_prd_tb;
  import prd_tb_pkg::*;

  // ===================================================================
  // Case plan
  // ===================================================================

  // Names as listed in tests/cases/cases.txt
  string CASE_UNRESTRICTED    = "unrestricted_one_user";
  string CASE_RESTRICTED      = "restricted_one_user";
  string CASE_COLLIDING       = "restricted_collision";
  string CASE_DOPPLER_625     = "restricted_doppler_625";
  string CASE_DOPPLER_1340    = "restricted_doppler_1340";
  string CASE_U370_ALONE      = "u370_625_one_user";
  string CASE_U370_SECOND     = "u370_625_collision";
  string CASE_FULL_SCALE      = "clipped_full_scale";
  string CASE_ETU_7           = "etu_slide7";
  string CASE_ETU_14          = "etu_slide14";
  string CASE_NOISE           = "noise_only";
  string CASE_ALIAS_USERS     = "unrestricted_alias_users";
  string CASE_U500_GROUPS     = "restricted_u500_groups";
  string CASE_SECOND_RANGE    = "restricted_second_range";
  string CASE_NO_SHIFT        = "restricted_no_shift";
  string CASE_TWO_ROOTS_LOW   = "two_roots_u700_u500";
  string CASE_TWO_ROOTS_MIXED = "two_roots_u1_unrestricted_u500";
  string CASE_TWO_ROOTS_HIGH  = "two_roots_u370_u838";
  string UNIT_RESTRICTED      = "restricted_u500";
  string UNIT_UNRESTRICTED    = "unrestricted_u200";

  // ===================================================================
  // Timing
  // ===================================================================

  localparam real SETTLE_NS       = 0.02;
  localparam int  RESET_GRACE     = 4;
  localparam int  RELEASE_EDGES   = 4;
  localparam int  READY_MARGIN    = 64;
  localparam int  MAX_PRINTED     = 30;

  // The last sweep runs for 2,064 cycles after the last record, so a
  // read that ends this soon after it must still see the occasion busy.
  localparam int  EARLY_READ_CYCLES = 1800;

  // A transfer taken at the first hclk edge after hresetn rises waits at
  // least until the internal AHB reset ends, four edges after the rise.
  localparam int  BUS_RELEASE_WAITS = 3;

  // A frame waiting behind a one-root occasion, with m_axis_tready high,
  // has its first beat taken one cycle after the last sweep ends.
  localparam int  NEXT_FRAME_CYCLES = LATENCY_CYCLES + 7 * ITERATION_CYCLES + SWEEP_CYCLES + 1;

  real clk_period_ns = 0.941;
  real clk_high_ns;
  real clk_low_ns;
  real hclk_half_ns  = 1.0;

  // ===================================================================
  // Ports
  // ===================================================================

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b1;
  logic         hclk           = 1'b0;
  logic         hresetn        = 1'b1;

  logic [127:0] s_axis_tdata   = '0;
  logic         s_axis_tvalid  = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast   = 1'b0;

  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready  = 1'b0;
  logic         m_axis_tlast;

  logic         ahb_hsel       = 1'b0;
  logic [11:0]  ahb_haddr      = '0;
  logic [1:0]   ahb_htrans     = HTRANS_IDLE;
  logic         ahb_hwrite     = 1'b0;
  logic [2:0]   ahb_hsize      = 3'd2;
  logic [2:0]   ahb_hburst     = 3'd0;
  logic [3:0]   ahb_hprot      = 4'b0011;
  logic         ahb_hmastlock  = 1'b0;
  logic [31:0]  ahb_hwdata     = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [8:0]   scan_in        = '0;
  logic [8:0]   scan_out;

  // The bench plays a second slave when it needs wait states from elsewhere.
  logic         other_active   = 1'b0;
  logic         other_hready   = 1'b1;

  assign ahb_hready = other_active ? other_hready : ahb_hreadyout;

  natural_prd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===================================================================
  // Clocks
  // ===================================================================

  longint cycle  = 0;
  longint hcycle = 0;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns  = clk_period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin : bus_clock
    #0.3;
    forever #(hclk_half_ns) hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // ===================================================================
  // Reporting
  // ===================================================================

  string test_name = "workload";
  string case_dir  = "tests/cases";
  int    errors    = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    else if (errors == MAX_PRINTED + 1)
      $display("BENCH FAIL further failures are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ===================================================================
  // Random numbers
  // ===================================================================

  // Own generator, so that every simulator draws the same sequence.
  bit [31:0] random_state = 32'h2545_F491;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'(random32() % limit);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  bit [7:0] tag_counter = 8'h13;

  function automatic bit [7:0] next_tag();
    tag_counter = tag_counter + 8'h25;
    if (tag_counter == 8'h00)
      tag_counter = 8'h25;
    return tag_counter;
  endfunction

  // ===================================================================
  // Case files
  // ===================================================================

  localparam logic [127:0] IN_EMPTY  = {4{32'hDEAD_0BAD}};
  localparam logic [63:0]  OUT_EMPTY = {2{32'h0BAD_DEAD}};
  localparam logic [47:0]  REGS_END  = 48'hFFFF_0000_0000;
  localparam int           REGS_MAX  = 256;

  logic [127:0] load_in   [0:OCCASION_BEATS - 1];
  logic [63:0]  load_out  [0:MAX_ROOTS * BEATS_PER_ROOT];
  logic [47:0]  load_regs [0:REGS_MAX - 1];

  prd_case case_cache[string];

  function automatic prd_case load_case(string name);
    prd_case loaded;
    int      writes = -1;
    int      roots  = 1;
    if (case_cache.exists(name))
      return case_cache[name];
    loaded = new(name);

    for (int i = 0; i < REGS_MAX; i++)
      load_regs[i] = 48'hEEEE_EEEE_EEEE;
    $readmemh({case_dir, "/", name, ".regs.hex"}, load_regs);
    for (int i = 0; i < REGS_MAX && writes < 0; i++)
      if (load_regs[i] === REGS_END)
        writes = i;
    if (writes < 0) begin
      fail($sformatf("%s.regs.hex is missing or has no end line", name));
      writes = 0;
    end
    for (int i = 0; i < writes; i++) begin
      loaded.write_address.push_back(load_regs[i][43:32]);
      loaded.write_data.push_back(load_regs[i][31:0]);
      if (load_regs[i][47:32] == 16'(ADDR_GLOBAL))
        roots = int'(load_regs[i][3:0]);
    end
    if (roots < 1 || roots > MAX_ROOTS) begin
      fail($sformatf("%s.regs.hex sets NUM_ROOTS %0d", name, roots));
      roots = 1;
    end
    loaded.roots = roots;

    for (int i = 0; i < OCCASION_BEATS; i++)
      load_in[i] = IN_EMPTY;
    $readmemh({case_dir, "/", name, ".in.hex"}, load_in);
    if (load_in[0] === IN_EMPTY || load_in[OCCASION_BEATS - 1] === IN_EMPTY)
      fail($sformatf("%s.in.hex is missing or shorter than %0d beats", name, OCCASION_BEATS));
    for (int i = 0; i < OCCASION_BEATS; i++)
      loaded.beats.push_back(load_in[i]);

    for (int i = 0; i <= MAX_ROOTS * BEATS_PER_ROOT; i++)
      load_out[i] = OUT_EMPTY;
    $readmemh({case_dir, "/", name, ".out.hex"}, load_out);
    if (load_out[roots * BEATS_PER_ROOT - 1] === OUT_EMPTY
        || load_out[roots * BEATS_PER_ROOT] !== OUT_EMPTY)
      fail($sformatf("%s.out.hex does not hold exactly %0d beats", name, roots * BEATS_PER_ROOT));
    for (int i = 0; i < roots * BEATS_PER_ROOT; i++)
      loaded.expected.push_back(load_out[i]);

    note($sformatf("case %s: %0d root(s), %0d register writes", name, roots, writes));
    case_cache[name] = loaded;
    return loaded;
  endfunction

  // ===================================================================
  // Unit dumps
  // ===================================================================

  int scalars[string];

  function automatic void read_scalars(string path);
    int    fd;
    string line;
    string name;
    int    value;
    scalars.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("%s cannot be read", path));
      return;
    end
    while ($fgets(line, fd) > 0)
      if ($sscanf(line, "%s %d", name, value) == 2)
        scalars[name] = value;
      else
        fail($sformatf("%s: line not of the form 'name value': %s", path, line));
    $fclose(fd);
  endfunction

  function automatic int scalar(string path, string name);
    if (!scalars.exists(name)) begin
      fail($sformatf("%s has no value %s", path, name));
      return 0;
    end
    return scalars[name];
  endfunction

  // A unit dump runs as a one-root occasion in slot 0. Its fit files give
  // the terms of step D for every record, so K_D can be put at the
  // threshold of any record and the expected flags still follow.
  function automatic prd_case load_unit_set(string name);
    string   dir = {case_dir, "/unit/", name};
    string   path;
    prd_case loaded;
    int      k_d;
    longint  left;
    if (case_cache.exists(dir))
      return case_cache[dir];
    loaded = new({"unit ", name});

    path = {dir, "/config.txt"};
    read_scalars(path);
    k_d = scalar(path, "k_d");
    loaded.write_address = '{ADDR_GLOBAL, ADDR_K_AB, ADDR_K_CD, ADDR_K_E, root_address(0), preamble_address(0)};
    loaded.write_data.push_back(32'(1 | scalar(path, "slide_len") << 8 | scalar(path, "config_tag") << 16));
    loaded.write_data.push_back(32'(scalar(path, "k_a") | scalar(path, "k_b") << 16));
    loaded.write_data.push_back(32'(scalar(path, "k_c") | k_d << 16));
    loaded.write_data.push_back(32'(scalar(path, "k_e")));
    loaded.write_data.push_back(32'(scalar(path, "u") | scalar(path, "restricted") << 12 | scalar(path, "n_cs") << 16));
    loaded.write_data.push_back(32'(scalar(path, "preamble_base")));

    for (int i = 0; i < OCCASION_BEATS; i++)
      load_in[i] = IN_EMPTY;
    $readmemh({dir, "/in.hex"}, load_in);
    if (load_in[0] === IN_EMPTY || load_in[OCCASION_BEATS - 1] === IN_EMPTY)
      fail($sformatf("%s/in.hex is missing or shorter than %0d beats", dir, OCCASION_BEATS));
    for (int i = 0; i < OCCASION_BEATS; i++)
      loaded.beats.push_back(load_in[i]);

    for (int i = 0; i <= BEATS_PER_ROOT; i++)
      load_out[i] = OUT_EMPTY;
    $readmemh({dir, "/records.hex"}, load_out);
    if (load_out[BEATS_PER_ROOT - 1] === OUT_EMPTY || load_out[BEATS_PER_ROOT] !== OUT_EMPTY)
      fail($sformatf("%s/records.hex does not hold exactly %0d beats", dir, BEATS_PER_ROOT));
    for (int i = 0; i < BEATS_PER_ROOT; i++)
      loaded.expected.push_back(load_out[i]);

    for (int record = 0; record < RECORDS_PER_ROOT; record++) begin
      path = $sformatf("%s/fit%0d.txt", dir, record);
      read_scalars(path);
      left = 64'sd16 * scalar(path, "sum_win_d") * scalar(path, "noise_den");
      loaded.step_d_left.push_back(left);
      loaded.noise_num.push_back(scalar(path, "noise_num"));
      loaded.peak_window.push_back(scalar(path, "v_m"));
      if ((k_d <= loaded.step_d_limit(record)) != (scalar(path, "step_d") != 0)
          || loaded.expected[record * BEATS_PER_RECORD][61] !== (scalar(path, "step_d") != 0))
        fail($sformatf("%s: step D of the dump does not follow from its own terms at K_D %0d", path, k_d));
    end

    note($sformatf("unit dump %s: 1 root, step D terms of %0d records", name, RECORDS_PER_ROOT));
    case_cache[dir] = loaded;
    return loaded;
  endfunction

  function automatic bit same_input(prd_case first, prd_case second);
    for (int i = 0; i < OCCASION_BEATS; i++)
      if (first.beats[i] !== second.beats[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // ===================================================================
  // Reset tracking
  // ===================================================================

  longint core_reset_cycle   = 0;
  longint core_release_cycle = 0;
  bit     core_reset_pending = 1'b0;
  bit     core_reset_settled = 1'b0;
  int     core_resets        = 0;
  bit     core_unconfigured  = 1'b1;
  bit     checks_armed       = 1'b0;

  prd_occasion outstanding[$];
  prd_occasion in_progress;
  int          occasions_since_core_reset    = 0;
  int          frame_errors_since_core_reset = 0;
  int          occasions_completed           = 0;
  int          occasion_counter              = 0;

  longint latency_min   [1:MAX_ROOTS];
  longint latency_max   [1:MAX_ROOTS];
  int     latency_count [1:MAX_ROOTS];
  longint previous_root_cycle = -1;
  longint root_cycles_max     = 0;
  longint root_cycles_inner   = 0;

  initial
    for (int r = 1; r <= MAX_ROOTS; r++) begin
      latency_min[r]   = 0;
      latency_max[r]   = 0;
      latency_count[r] = 0;
    end

  function automatic void core_reset_fell();
    core_reset_cycle   = cycle;
    core_reset_pending = 1'b1;
  endfunction

  function automatic void core_reset_rose();
    core_release_cycle = cycle;
    core_unconfigured  = 1'b1;
  endfunction

  // ===================================================================
  // Sample stream source
  // ===================================================================

  localparam logic [127:0] PROBE_BEAT = {4{32'h7FFF_8001}};

  prd_frame frame_queue[$];
  prd_frame current_frame;
  int       frame_beat           = 0;
  bit       source_offer_held    = 1'b0;
  bit       source_abort         = 1'b0;
  bit       probe_active         = 1'b0;
  bit       ready_after_bad      = 1'b0;

  function automatic logic [127:0] frame_data(prd_frame frame, int index);
    return index < OCCASION_BEATS ? frame.source.beats[index] : random128();
  endfunction

  function automatic void frame_ended(prd_frame frame);
    if (frame.cut_beat >= 0) begin
      frame_errors_since_core_reset++;
      ready_after_bad = 1'b1;
      note($sformatf("beats %0d to %0d of a frame cut by a core reset sent, to be discarded",
                     frame.cut_beat, frame.length - 1));
    end else if (frame.length != OCCASION_BEATS) begin
      frame_errors_since_core_reset++;
      ready_after_bad = 1'b1;
      note($sformatf("frame of %0d beats sent, to be discarded", frame.length));
    end else if (frame.occasion != null) begin
      frame.occasion.tlast_cycle = cycle + 1;
      outstanding.push_back(frame.occasion);
      in_progress = frame.occasion;
      note($sformatf("occasion %0d (%s) received", frame.occasion.number, frame.occasion.label));
    end
  endfunction

  // The last iteration can start only once all but RECORDS_STORED records
  // have been accepted, and its sweep then takes SWEEP_CYCLES, so the
  // occasion cannot have ended before that.
  function automatic void check_sample_ready();
    if (!checks_armed)
      return;
    if ($isunknown(s_axis_tready)) begin
      fail("s_axis_tready is unknown");
      return;
    end
    if (core_reset_settled && s_axis_tready)
      fail("s_axis_tready is high during a core reset");
    else if (core_unconfigured && !core_reset_pending && s_axis_tready)
      fail("s_axis_tready is high before a commit has been written since the core reset");
    if (in_progress != null) begin
      if (in_progress.room_cycle < 0 || cycle + 1 < in_progress.room_cycle + SWEEP_CYCLES) begin
        if (s_axis_tready)
          fail($sformatf("s_axis_tready is high while occasion %0d is in progress (%0d records out)",
                         in_progress.number, in_progress.received / BEATS_PER_RECORD));
      end else begin
        in_progress = null;
      end
    end
    if (ready_after_bad) begin
      if (!s_axis_tready)
        fail("s_axis_tready fell after a discarded frame");
      ready_after_bad = 1'b0;
    end
    if (current_frame != null && frame_beat != 0 && !s_axis_tready && !core_reset_pending
        && !core_reset_settled && rst_n === 1'b1)
      if (current_frame.cut_beat < 0)
        fail($sformatf("s_axis_tready is low at beat %0d of a frame of %0d beats, before its s_axis_tlast",
                       frame_beat, current_frame.length));
  endfunction

  initial begin : sample_source
    forever begin
      @(negedge clk);
      if (source_abort) begin
        frame_queue.delete();
        current_frame     = null;
        source_offer_held = 1'b0;
        source_abort      = 1'b0;
      end
      if (current_frame == null && frame_queue.size() != 0) begin
        current_frame = frame_queue.pop_front();
        frame_beat    = 0;
      end

      if (probe_active) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = PROBE_BEAT;
        s_axis_tlast  = 1'b0;
      end else if (current_frame != null) begin
        if (!source_offer_held && random_percent(current_frame.gap_percent)) begin
          s_axis_tvalid = 1'b0;
          s_axis_tdata  = random128();
          s_axis_tlast  = random32() % 2 == 0;
        end else begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata  = frame_data(current_frame, frame_beat);
          s_axis_tlast  = frame_beat == current_frame.length - 1;
        end
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b0;
      end

      #(SETTLE_NS);
      check_sample_ready();
      source_offer_held = s_axis_tvalid && s_axis_tready !== 1'b1;
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        if (probe_active) begin
          // Beats taken before the internal reset has acted are dropped
          // with the occasion, so only later ones are faults.
          if (checks_armed && !core_reset_pending)
            fail("a sample beat was accepted while the core should refuse it");
        end else begin
          if (current_frame.occasion != null && current_frame.cut_beat < 0)
            banks_quiet = 1'b0;
          if (current_frame.occasion != null && frame_beat == 0)
            current_frame.occasion.first_beat_cycle = cycle + 1;
          frame_beat++;
          if (s_axis_tlast)
            frame_ended(current_frame);
          if (frame_beat == current_frame.length)
            current_frame = null;
        end
      end
    end
  end

  function automatic prd_occasion queue_frame(prd_case source, prd_config configuration,
                                              int gap_percent = 0);
    prd_occasion occasion;
    prd_frame    frame;
    string       label = configuration.label();
    occasion_counter++;
    if (source != configuration.source)
      label = {source.name, " with ", label};
    occasion = new(label, occasion_counter, configuration);
    if (!same_input(source, configuration.source))
      fail($sformatf("configuration %s is sent the input of %s", configuration.label(), source.name));
    if (configuration.k_d >= 0 && !configuration.source.has_step_d_terms())
      fail($sformatf("configuration %s sets K_D, but its case has no step D terms", configuration.label()));
    frame = new(source, OCCASION_BEATS, occasion, gap_percent);
    frame_queue.push_back(frame);
    return occasion;
  endfunction

  function automatic void add_candidate(prd_occasion occasion, prd_config configuration);
    if (!same_input(occasion.candidate[0].source, configuration.source))
      fail($sformatf("configuration %s cannot share the input of %s",
                     configuration.label(), occasion.candidate[0].source.name));
    occasion.candidate.push_back(configuration);
  endfunction

  function automatic void queue_bad_frame(prd_case source, int length, int gap_percent = 0);
    prd_frame frame = new(source, length, null, gap_percent);
    frame_queue.push_back(frame);
  endfunction

  // The internal reset acts within RESET_GRACE edges of the fall, however
  // short the pulse, and is released RELEASE_EDGES edges after the rise.
  // Occasions still in flight are dropped when it acts, and a frame cut
  // there is sent on from where it stopped, as a front end would.
  always @(posedge clk) begin
    if (core_reset_pending && cycle + 1 >= core_reset_cycle + RESET_GRACE) begin
      if (outstanding.size() != 0)
        note($sformatf("core reset drops %0d occasion(s) in flight", outstanding.size()));
      outstanding.delete();
      in_progress                   = null;
      occasions_since_core_reset    = 0;
      frame_errors_since_core_reset = 0;
      previous_root_cycle           = -1;
      if (current_frame != null)
        if (frame_beat != 0 && current_frame.cut_beat < 0)
          current_frame.cut_beat = frame_beat;
      core_reset_pending = 1'b0;
      core_reset_settled = 1'b1;
      core_resets++;
      restart_bank_watch();
    end
    if (core_reset_settled && rst_n === 1'b1 && cycle + 1 >= core_release_cycle + RELEASE_EDGES)
      core_reset_settled = 1'b0;
  end

  // ===================================================================
  // Detection stream sink and scoreboard
  // ===================================================================

  typedef enum {SINK_READY, SINK_STALL, SINK_RANDOM} sink_mode_t;

  sink_mode_t  sink_mode             = SINK_READY;
  bit          counters_due          = 1'b0;
  longint      completed_cycle       = 0;
  bit          completed_steady      = 1'b0;
  int          sink_low_max          = 1;
  int          sink_high_max         = 1;
  int          sink_run              = 0;
  bit          sink_run_high         = 1'b1;
  longint      last_tready_low_cycle = -1000;
  bit          held_valid            = 1'b0;
  logic [63:0] held_data;
  logic        held_last;

  function automatic bit next_sink_ready();
    case (sink_mode)
      SINK_READY: return 1'b1;
      SINK_STALL: return 1'b0;
      default: begin
        if (sink_run == 0) begin
          sink_run_high = !sink_run_high;
          sink_run      = 1 + random_below(sink_run_high ? sink_high_max : sink_low_max);
        end
        sink_run--;
        return sink_run_high;
      end
    endcase
  endfunction

  function automatic void root_started(longint started, bit same_occasion);
    if (previous_root_cycle >= 0) begin
      if (started - previous_root_cycle > root_cycles_max)
        root_cycles_max = started - previous_root_cycle;
      if (same_occasion && started - previous_root_cycle > root_cycles_inner)
        root_cycles_inner = started - previous_root_cycle;
    end
    previous_root_cycle = started;
  endfunction

  function automatic void occasion_started(prd_occasion occasion, logic [63:0] beat, longint accepted);
    int roots = occasion.roots;
    occasion.latency          = accepted - occasion.tlast_cycle;
    occasion.latency_valid    = last_tready_low_cycle < occasion.tlast_cycle - READY_MARGIN;
    occasion.chosen           = 0;
    if (occasion.candidate.size() > 1) begin
      occasion.chosen = -1;
      foreach (occasion.candidate[i])
        if (occasion.chosen < 0 && beat[46:39] == occasion.candidate[i].tag)
          occasion.chosen = i;
      if (occasion.chosen < 0) begin
        fail($sformatf("occasion %0d: CONFIG_TAG 0x%02h belongs to none of its configurations",
                       occasion.number, beat[46:39]));
        occasion.chosen = 0;
      end
    end
    if (occasion.latency_valid) begin
      if (occasion.latency != LATENCY_CYCLES)
        fail($sformatf("occasion %0d: first record beat %0d cycles after s_axis_tlast, the schedule gives %0d",
                       occasion.number, occasion.latency, LATENCY_CYCLES));
      if (latency_count[roots] == 0 || occasion.latency < latency_min[roots])
        latency_min[roots] = occasion.latency;
      if (latency_count[roots] == 0 || occasion.latency > latency_max[roots])
        latency_max[roots] = occasion.latency;
      latency_count[roots]++;
    end
  endfunction

  // A restricted root for which the standard defines no cyclic shift has
  // no window, so none of its records may carry the window flag.
  int no_window_records = 0;

  function automatic void check_no_window(prd_occasion occasion, prd_config configuration, int record,
                                          logic [63:0] beat);
    int        slot = record / RECORDS_PER_ROOT;
    bit [31:0] root = configuration.register_value(root_address(slot));
    if (preamble_count(int'(root[9:0]), int'(root[25:16]), root[12]) != 0)
      return;
    no_window_records++;
    if (beat[59] !== 1'b0 || beat[63] !== 1'b0)
      fail($sformatf("occasion %0d (%s) record %0d: root slot %0d (U %0d, N_CS %0d, restricted) has no cyclic shift, yet the window flag is %b and the detected flag %b",
                     occasion.number, configuration.label(), record, slot, root[9:0], root[25:16],
                     beat[59], beat[63]));
  endfunction

  // With m_axis_tready high throughout, the records of a root leave one
  // iteration apart.
  function automatic void check_record_spacing(prd_occasion occasion, int record, longint accepted);
    if (last_tready_low_cycle < occasion.tlast_cycle - READY_MARGIN && record % RECORDS_PER_ROOT != 0
        && occasion.record_cycle >= 0 && accepted - occasion.record_cycle != ITERATION_CYCLES)
      fail($sformatf("occasion %0d record %0d: first beat %0d cycles after the record before, the schedule gives %0d",
                     occasion.number, record, accepted - occasion.record_cycle, ITERATION_CYCLES));
    occasion.record_cycle = accepted;
  endfunction

  function automatic void receive_beat(logic [63:0] beat, logic last, longint accepted);
    prd_occasion occasion;
    prd_config   configuration;
    int          index;
    int          record;
    int          beat_in_record;
    logic [63:0] want;
    if (outstanding.size() == 0) begin
      fail($sformatf("record beat accepted with no occasion outstanding: %h", beat));
      return;
    end
    occasion       = outstanding[0];
    index          = occasion.received;
    record         = index / BEATS_PER_RECORD;
    beat_in_record = index % BEATS_PER_RECORD;
    if (index == 0)
      occasion_started(occasion, beat, accepted);
    if (index % BEATS_PER_ROOT == 0)
      root_started(accepted, index != 0);

    configuration = occasion.candidate[occasion.chosen];
    want          = configuration.expected_beat(index);
    if (beat_in_record == 0) begin
      check_no_window(occasion, configuration, record, beat);
      check_record_spacing(occasion, record, accepted);
    end
    if (beat !== want) begin
      occasion.mismatches++;
      if (occasion.mismatches <= 6)
        fail($sformatf("occasion %0d (%s) record %0d (root slot %0d, iteration %0d) beat %0d, got/expected:%s",
                       occasion.number, configuration.label(), record,
                       record / RECORDS_PER_ROOT, record % RECORDS_PER_ROOT, beat_in_record,
                       beat_difference(beat, want, beat_in_record)));
      else
        errors++;
    end
    if (last !== (beat_in_record == BEATS_PER_RECORD - 1))
      fail($sformatf("occasion %0d record %0d beat %0d: m_axis_tlast is %b",
                     occasion.number, record, beat_in_record, last));

    occasion.received++;
    if (occasion.received == (occasion.records() - RECORDS_STORED) * BEATS_PER_RECORD)
      occasion.room_cycle = accepted;
    if (occasion.received == occasion.beats()) begin
      string result = "all match";
      if (occasion.mismatches != 0)
        result = $sformatf("%0d beats differ", occasion.mismatches);
      if (!occasion.latency_valid)
        result = {result, ", m_axis_tready was low"};
      void'(outstanding.pop_front());
      occasions_completed++;
      occasions_since_core_reset++;
      counters_due     = 1'b1;
      completed_cycle  = accepted;
      completed_steady = last_tready_low_cycle < occasion.tlast_cycle - READY_MARGIN;
      note($sformatf("occasion %0d (%s): %0d records, latency %0d cycles, %s", occasion.number,
                     configuration.label(), occasion.roots * RECORDS_PER_ROOT, occasion.latency, result));
    end
  endfunction

  function automatic void check_record_outputs();
    if (!checks_armed)
      return;
    if ($isunknown(m_axis_tvalid)) begin
      fail("m_axis_tvalid is unknown");
      return;
    end
    if (core_reset_settled && m_axis_tvalid)
      fail("m_axis_tvalid is high during a core reset");
    if (m_axis_tvalid) begin
      if ($isunknown({m_axis_tdata, m_axis_tlast}))
        fail($sformatf("m_axis_tdata or m_axis_tlast is unknown while valid: %h %b", m_axis_tdata, m_axis_tlast));
      if (outstanding.size() == 0 && !core_reset_settled)
        fail("m_axis_tvalid is high with no occasion outstanding");
      else if (outstanding.size() != 0 && outstanding[0].first_offer_cycle < 0)
        outstanding[0].first_offer_cycle = cycle + 1;
    end
    // At a core reset a held beat may only be withdrawn, never changed.
    if (held_valid) begin
      if (m_axis_tvalid !== 1'b1) begin
        if (!core_reset_pending && !core_reset_settled && rst_n === 1'b1)
          fail("m_axis_tvalid fell before its beat was accepted");
      end else if (m_axis_tdata !== held_data || m_axis_tlast !== held_last) begin
        fail($sformatf("m_axis beat changed before it was accepted: %h to %h", held_data, m_axis_tdata));
      end
    end
  endfunction

  initial begin : record_sink
    forever begin
      @(negedge clk);
      m_axis_tready = next_sink_ready();
      #(SETTLE_NS);
      check_record_outputs();
      if (!m_axis_tready)
        last_tready_low_cycle = cycle + 1;
      if (checks_armed && m_axis_tvalid === 1'b1 && m_axis_tready)
        receive_beat(m_axis_tdata, m_axis_tlast, cycle + 1);
      held_valid = m_axis_tvalid === 1'b1 && !m_axis_tready;
      held_data  = m_axis_tdata;
      held_last  = m_axis_tlast;
    end
  end

  // ===================================================================
  // SRAM requests
  // ===================================================================

  // prd_tb_sram_watch, which the bench runner binds into every SRAM
  // wrapper, reports each request that reaches a macro. It looks inside
  // the design, which the sign-off bench must not, so that build leaves it
  // out and these checks rest there. +sram_watch makes the probes a must.
  localparam int BANKS    = 10;
  localparam int BANK_WB0 = 4;
  localparam int BANK_WB1 = 5;
  localparam int BANK_PB0 = 6;
  localparam int WORDS    = 256;

  string  bank_name[BANKS] = '{"IB0", "IB1", "IB2", "IB3", "WB0", "WB1", "PB0", "PB1", "PB2", "PB3"};
  bit     sram_watch_required = 1'b0;
  int     sram_probes         = 0;
  longint sram_writes         = 0;
  int     blocks_checked      = 0;

  // From the internal core reset until the first beat of the next occasion
  bit     banks_quiet = 1'b0;

  bit     block_started [BANK_WB0:BANK_WB1];
  bit     block_write   [BANK_WB0:BANK_WB1];
  int     block_count   [BANK_WB0:BANK_WB1];
  bit     block_words   [BANK_WB0:BANK_WB1][WORDS];
  int     transform_pass = 0;

  function automatic int sram_probe_bound(string path);
    int bank = -1;
    for (int i = 0; i + 6 <= path.len() && bank < 0; i++) begin
      if (path.substr(i, i + 5) == ".u_wb0")
        bank = BANK_WB0;
      else if (path.substr(i, i + 5) == ".u_wb1")
        bank = BANK_WB1;
      else if (path.substr(i, i + 5) == ".g_pb[")
        bank = BANK_PB0 + path.substr(i + 6, i + 6).atoi();
      else if (path.substr(i, i + 5) == ".g_ib[")
        bank = path.substr(i + 6, i + 6).atoi();
    end
    if (bank < 0 || bank >= BANKS) begin
      fail($sformatf("SRAM probe %s belongs to no known bank", path));
      return 0;
    end
    sram_probes++;
    return bank;
  endfunction

  function automatic void restart_bank_watch();
    banks_quiet    = 1'b1;
    transform_pass = 0;
    for (int bank = BANK_WB0; bank <= BANK_WB1; bank++)
      block_started[bank] = 1'b0;
  endfunction

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // Pass 1 reads WB0 and writes WB1, the passes alternate between the two
  // banks, and each pass reads every word of one bank and writes every
  // word of the other. The correlator writes every word of WB0 before
  // pass 1. A work bank therefore alternates between blocks of 256 writes
  // and 256 reads, one access to every word, starting with writes. The
  // blocks of WB1 count the passes, and only pass 10 and the sweeps after
  // it may write a profile bank.
  function automatic void work_bank_access(int bank, bit write, bit [7:0] addr);
    string kind = access_name(write);
    if (block_started[bank] && block_count[bank] < WORDS && write != block_write[bank]) begin
      fail($sformatf("%s %s of word %0d with %0d of the %0d %ss of its block done", bank_name[bank], kind,
                     addr, block_count[bank], WORDS, access_name(block_write[bank])));
      block_count[bank] = WORDS;
    end else if (block_started[bank] && block_count[bank] == WORDS && write == block_write[bank]) begin
      fail($sformatf("%s %s of word %0d is the %0dth in a row, a block holds %0d", bank_name[bank], kind,
                     addr, WORDS + 1, WORDS));
    end else if (!block_started[bank] && !write) begin
      fail($sformatf("%s read of word %0d before it was written since the core reset", bank_name[bank], addr));
    end
    if (!block_started[bank] || block_count[bank] == WORDS) begin
      if (block_started[bank])
        blocks_checked++;
      if (bank == BANK_WB0 && write && (!block_started[bank] || transform_pass == 10))
        transform_pass = 0;
      if (bank == BANK_WB1) begin
        transform_pass++;
        if (transform_pass > 10)
          fail($sformatf("WB1 starts block %0d of a transform, which has 10 passes", transform_pass));
      end
      block_started[bank] = 1'b1;
      block_write[bank]   = write;
      block_count[bank]   = 0;
      for (int word = 0; word < WORDS; word++)
        block_words[bank][word] = 1'b0;
    end
    if (block_words[bank][addr])
      fail($sformatf("%s word %0d taken twice in one block of %ss", bank_name[bank], addr, kind));
    block_words[bank][addr] = 1'b1;
    block_count[bank]++;
  endfunction

  function automatic void sram_access(int bank, logic write, logic [7:0] addr);
    if (!checks_armed)
      return;
    if ($isunknown({write, addr})) begin
      fail($sformatf("%s request with an unknown write enable or address: %b %b", bank_name[bank], write, addr));
      return;
    end
    if (bank < BANK_WB0)
      return;
    if (write)
      sram_writes++;
    if (write && banks_quiet)
      fail($sformatf("%s word %0d written after a core reset, before the first beat of the next occasion",
                     bank_name[bank], addr));
    if (bank <= BANK_WB1)
      work_bank_access(bank, write, addr);
    else if (write && transform_pass != 10)
      fail($sformatf("%s word %0d written %s, only pass 10 and the sweeps write a profile bank", bank_name[bank],
                     addr, transform_pass == 0 ? "before pass 1" : $sformatf("in pass %0d", transform_pass)));
  endfunction

  function automatic void sram_unknown(int bank);
    if (checks_armed)
      fail($sformatf("%s request enable is unknown", bank_name[bank]));
  endfunction

  // ===================================================================
  // AHB-Lite master
  // ===================================================================

  typedef struct {
    bit        ours;
    bit [1:0]  trans;
    bit [2:0]  burst;
    bit [11:0] addr;
    bit        write;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        other_waits;
    bit        withdraw;
    bit [31:0] rdata;
    bit        resp;
    int        waits;
  } ahb_transfer_t;

  ahb_transfer_t ahb_list[$];
  bit            ahb_busy = 1'b0;

  initial begin : bus_checks
    forever begin
      @(negedge hclk);
      #(SETTLE_NS);
      if (checks_armed && $isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("ahb_hreadyout or ahb_hresp is unknown: %b %b", ahb_hreadyout, ahb_hresp));
    end
  end

  task automatic ahb_lock();
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1'b1;
    ahb_list.delete();
  endtask

  function automatic void ahb_unlock();
    ahb_busy = 1'b0;
  endfunction

  function automatic void ahb_add(bit write, bit [11:0] addr, bit [31:0] data = 0,
                                  bit [2:0] size = 3'd2);
    ahb_transfer_t transfer;
    transfer.ours        = 1'b1;
    transfer.trans       = HTRANS_NONSEQ;
    transfer.burst       = HBURST_SINGLE;
    transfer.addr        = addr;
    transfer.write       = write;
    transfer.size        = size;
    transfer.wdata       = data;
    transfer.other_waits = 0;
    transfer.withdraw    = 1'b0;
    transfer.rdata       = 32'h0;
    transfer.resp        = 1'b0;
    transfer.waits       = 0;
    ahb_list.push_back(transfer);
  endfunction

  // A write to the other slave, which holds ahb_hready low for a while.
  function automatic void ahb_add_other(bit [31:0] data, int waits);
    ahb_add(1'b1, 12'h000, data);
    ahb_list[ahb_list.size() - 1].ours        = 1'b0;
    ahb_list[ahb_list.size() - 1].other_waits = waits;
  endfunction

  // Shown to this slave only while the other slave waits, then replaced
  // by IDLE. Real masters may not do this; it shows whether the address
  // phase is sampled with ahb_hready low.
  function automatic void ahb_add_withdrawn(bit [11:0] addr, bit [31:0] data);
    ahb_add(1'b1, addr, data);
    ahb_list[ahb_list.size() - 1].withdraw = 1'b1;
  endfunction

  function automatic string response_name(bit resp);
    if (resp)
      return "ERROR";
    return "OKAY";
  endfunction

  // An incrementing burst of word transfers from addr, with a BUSY cycle
  // before the second beat.
  function automatic void ahb_add_burst(bit write, bit [11:0] addr, bit [31:0] data[$]);
    foreach (data[i]) begin
      if (i == 1) begin
        ahb_add(write, addr + 12'(4 * i), data[i]);
        ahb_list[ahb_list.size() - 1].trans = HTRANS_BUSY;
        ahb_list[ahb_list.size() - 1].burst = HBURST_INCR;
      end
      ahb_add(write, addr + 12'(4 * i), data[i]);
      ahb_list[ahb_list.size() - 1].trans = i == 0 ? HTRANS_NONSEQ : HTRANS_SEQ;
      ahb_list[ahb_list.size() - 1].burst = HBURST_INCR;
    end
  endfunction

  function automatic void drive_address_idle();
    ahb_hsel   = 1'b0;
    ahb_hburst = HBURST_SINGLE;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr  = 12'(random32());
    ahb_hsize  = 3'd2;
  endfunction

  // Runs ahb_list with address and data phases overlapped. The address
  // of the next transfer is held until ahb_hready is seen high.
  task automatic ahb_execute();
    int address_index = 0;
    int data_index    = -1;
    int total         = ahb_list.size();
    int waits         = 0;
    bit error_first   = 1'b0;
    bit data_idle     = 1'b0;
    int shown         = 0;
    bit ready;
    while (address_index < total || data_index >= 0) begin
      @(negedge hclk);
      if (address_index < total) begin
        ahb_transfer_t next = ahb_list[address_index];
        bit show = !next.withdraw
                   || (data_index >= 0 && !ahb_list[data_index].ours
                       && waits < ahb_list[data_index].other_waits);
        if (show) begin
          shown++;
          ahb_hsel   = next.ours;
          ahb_htrans = next.trans;
          ahb_hburst = next.burst;
          ahb_haddr  = next.addr;
          ahb_hwrite = next.write;
          ahb_hsize  = next.size;
        end else begin
          drive_address_idle();
        end
      end else begin
        drive_address_idle();
      end

      if (data_index >= 0 && !data_idle) begin
        ahb_hwdata   = ahb_list[data_index].write ? ahb_list[data_index].wdata : random32();
        other_active = !ahb_list[data_index].ours;
        other_hready = waits >= ahb_list[data_index].other_waits;
      end else begin
        ahb_hwdata   = random32();
        other_active = 1'b0;
      end

      #(SETTLE_NS);
      ready = ahb_hready === 1'b1;
      if (data_index >= 0 && !data_idle && ahb_list[data_index].ours) begin
        if (ready) begin
          ahb_list[data_index].rdata = ahb_hrdata;
          ahb_list[data_index].resp  = ahb_hresp;
          ahb_list[data_index].waits = waits;
          if (ahb_hresp === 1'b1 && !error_first)
            fail($sformatf("ERROR response to 0x%03h without its first cycle", ahb_list[data_index].addr));
          if (ahb_hresp === 1'b0 && error_first)
            fail($sformatf("ERROR response to 0x%03h ended with OKAY", ahb_list[data_index].addr));
          if (!ahb_list[data_index].write && ahb_hresp === 1'b0 && $isunknown(ahb_hrdata))
            fail($sformatf("read of 0x%03h returned unknown bits", ahb_list[data_index].addr));
          // From here on the core may take a configuration.
          if (ahb_list[data_index].write && ahb_list[data_index].addr == ADDR_CTRL
              && ahb_list[data_index].wdata[0] && ahb_hresp === 1'b0)
            core_unconfigured = 1'b0;
        end else begin
          if (error_first && ahb_hresp !== 1'b1)
            fail($sformatf("ERROR response to 0x%03h dropped while waiting", ahb_list[data_index].addr));
          error_first = ahb_hresp === 1'b1;
          waits++;
        end
      end else if (data_index >= 0 && !data_idle) begin
        if (!ready)
          waits++;
      end else if (data_index >= 0 && data_idle && ready && ahb_hresp === 1'b1) begin
        fail("an IDLE or BUSY transfer got an ERROR response");
      end

      if (ready) begin
        if (address_index < total) begin
          data_index = address_index;
          data_idle  = ahb_list[address_index].withdraw || ahb_list[address_index].trans == HTRANS_BUSY;
          if (ahb_list[address_index].withdraw && shown == 0)
            fail("the withdrawn address phase was never shown, so the check is void");
          shown = 0;
          address_index++;
        end else begin
          data_index = -1;
          data_idle  = 1'b0;
        end
        waits       = 0;
        error_first = 1'b0;
      end
    end
    other_active = 1'b0;
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] data, output bit resp,
                           input bit [2:0] size = 3'd2);
    ahb_lock();
    ahb_add(1'b1, addr, data, size);
    ahb_execute();
    resp = ahb_list[0].resp;
    ahb_unlock();
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] data, output bit resp,
                          input bit [2:0] size = 3'd2);
    ahb_lock();
    ahb_add(1'b0, addr, 32'h0, size);
    ahb_execute();
    data = ahb_list[0].rdata;
    resp = ahb_list[0].resp;
    ahb_unlock();
  endtask

  task automatic write_expect(bit [11:0] addr, bit [31:0] data, bit error, string what,
                              bit [2:0] size = 3'd2);
    bit resp;
    ahb_write(addr, data, resp, size);
    if (resp !== error)
      fail($sformatf("%s: write of 0x%08h to 0x%03h got %s, expected %s", what, data, addr,
                     response_name(resp), response_name(error)));
  endtask

  task automatic read_expect(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    bit        resp;
    ahb_read(addr, data, resp);
    if (resp !== 1'b0)
      fail($sformatf("%s: read of 0x%03h got ERROR", what, addr));
    else if (data !== value)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  task automatic poll_register(bit [11:0] addr, bit [31:0] mask, bit [31:0] value,
                               int limit_hcycles, string what);
    bit [31:0] data;
    bit        resp;
    longint    start = hcycle;
    forever begin
      ahb_read(addr, data, resp);
      if (resp === 1'b0 && (data & mask) === value)
        return;
      if (hcycle - start > limit_hcycles) begin
        fail($sformatf("%s: 0x%03h still reads 0x%08h after %0d hclk cycles, waiting for 0x%08h under 0x%08h",
                       what, addr, data, limit_hcycles, value, mask));
        return;
      end
      repeat (4) @(posedge hclk);
    end
  endtask

  // ===================================================================
  // Registers and commits
  // ===================================================================

  bit [11:0] staging_addresses[$];

  initial begin
    staging_addresses = '{ADDR_GLOBAL, ADDR_K_AB, ADDR_K_CD, ADDR_K_E};
    for (int slot = 0; slot < MAX_ROOTS; slot++) begin
      staging_addresses.push_back(root_address(slot));
      staging_addresses.push_back(preamble_address(slot));
    end
  end

  prd_config staged_config;

  task automatic check_reset_values(string what);
    bit [11:0] addresses[$];
    ahb_lock();
    addresses = '{ADDR_ID, ADDR_STATUS, ADDR_OCCASIONS, ADDR_FRAME_ERRORS};
    foreach (staging_addresses[i])
      addresses.push_back(staging_addresses[i]);
    foreach (addresses[i])
      ahb_add(1'b0, addresses[i]);
    ahb_execute();
    foreach (ahb_list[i])
      if (ahb_list[i].resp !== 1'b0 || ahb_list[i].rdata !== reset_value(ahb_list[i].addr))
        fail($sformatf("%s: 0x%03h reads 0x%08h (%s), reset value 0x%08h", what, ahb_list[i].addr,
                       ahb_list[i].rdata, response_name(ahb_list[i].resp),
                       reset_value(ahb_list[i].addr)));
    ahb_unlock();
  endtask

  // Every staging register is written, so the result does not depend on
  // what an earlier test or an AHB reset left behind.
  task automatic stage_config(prd_config configuration);
    ahb_lock();
    foreach (staging_addresses[i])
      ahb_add(1'b1, staging_addresses[i], configuration.register_value(staging_addresses[i]));
    ahb_execute();
    foreach (ahb_list[i])
      if (ahb_list[i].resp !== 1'b0)
        fail($sformatf("staging %s: write of 0x%08h to 0x%03h got ERROR", configuration.label(),
                       ahb_list[i].wdata, ahb_list[i].addr));
    ahb_unlock();
    staged_config = configuration;
  endtask

  task automatic check_staging(prd_config configuration, string what);
    ahb_lock();
    foreach (staging_addresses[i])
      ahb_add(1'b0, staging_addresses[i]);
    ahb_execute();
    foreach (ahb_list[i]) begin
      bit [31:0] want = configuration.register_value(ahb_list[i].addr) & field_mask(ahb_list[i].addr);
      if (ahb_list[i].resp !== 1'b0 || ahb_list[i].rdata !== want)
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, ahb_list[i].addr,
                       ahb_list[i].rdata, want));
    end
    ahb_unlock();
  endtask

  // A read right behind the commit write must see COMMIT_PENDING, since
  // the acknowledge needs several cycles to come back.
  task automatic commit(string what);
    ahb_lock();
    ahb_add(1'b1, ADDR_CTRL, 32'h1);
    ahb_add(1'b0, ADDR_STATUS);
    ahb_execute();
    if (ahb_list[0].resp !== 1'b0)
      fail($sformatf("%s: commit write got ERROR", what));
    if (ahb_list[1].resp !== 1'b0 || ahb_list[1].rdata[STATUS_COMMIT_PENDING] !== 1'b1)
      fail($sformatf("%s: STATUS reads 0x%08h right after the commit write, COMMIT_PENDING expected",
                     what, ahb_list[1].rdata));
    ahb_unlock();
  endtask

  task automatic wait_commit_taken(string what, int limit_hcycles = 60000);
    poll_register(ADDR_STATUS, 32'h3, 32'h2, limit_hcycles, {what, ": commit taken"});
  endtask

  task automatic configure(prd_config configuration);
    stage_config(configuration);
    commit({"configure ", configuration.label()});
    wait_commit_taken({"configure ", configuration.label()});
  endtask

  // ===================================================================
  // Status counters
  // ===================================================================

  bit counter_watch = 1'b1;
  int early_reads   = 0;

  function automatic int counter_value(bit [11:0] addr);
    return addr == ADDR_OCCASIONS ? occasions_since_core_reset : frame_errors_since_core_reset;
  endfunction

  // The expected count is taken afresh on every read, since it moves
  // with the streams. A core reset ends the wait.
  task automatic poll_counter(bit [11:0] addr, string what, int limit_hcycles = 4000);
    bit [31:0] data;
    bit        resp;
    int        resets = core_resets;
    longint    start  = hcycle;
    forever begin
      ahb_read(addr, data, resp);
      if (core_resets != resets || core_reset_pending || core_reset_settled)
        return;
      if (resp === 1'b0 && data === 32'(counter_value(addr)))
        return;
      if (hcycle - start > limit_hcycles) begin
        fail($sformatf("%s: 0x%03h reads 0x%08h after %0d hclk cycles, expected %0d", what, addr, data,
                       limit_hcycles, counter_value(addr)));
        return;
      end
      repeat (4) @(posedge hclk);
    end
  endtask

  task automatic check_counters(string what);
    poll_counter(ADDR_OCCASIONS, {"OCCASIONS ", what});
    poll_counter(ADDR_FRAME_ERRORS, {"FRAME_ERRORS ", what});
  endtask

  // BUSY and OCCASIONS change only when the last sweep has ended, which
  // with m_axis_tready high is 2,064 cycles after the last record.
  task automatic early_counter_read();
    int     resets   = core_resets;
    longint done     = completed_cycle;
    bit     steady   = completed_steady;
    int     previous = occasions_since_core_reset - 1;
    ahb_lock();
    ahb_add(1'b0, ADDR_STATUS);
    ahb_add(1'b0, ADDR_OCCASIONS);
    ahb_execute();
    if (steady && core_resets == resets && !core_reset_pending && cycle < done + EARLY_READ_CYCLES) begin
      early_reads++;
      if (ahb_list[0].rdata[STATUS_BUSY] !== 1'b1)
        fail($sformatf("STATUS reads 0x%08h %0d cycles after the last record, before the last sweep can have ended",
                       ahb_list[0].rdata, cycle - done));
      if (ahb_list[1].rdata !== 32'(previous))
        fail($sformatf("OCCASIONS reads %0d %0d cycles after the last record, expected %0d until the last sweep has ended",
                       ahb_list[1].rdata, cycle - done, previous));
    end
    ahb_unlock();
  endtask

  initial begin : counter_watch_process
    forever begin
      @(posedge hclk);
      if (counters_due && counter_watch && checks_armed) begin
        counters_due = 1'b0;
        early_counter_read();
        check_counters("after an occasion");
      end
    end
  end

  // ===================================================================
  // Waiting
  // ===================================================================

  task automatic wait_tlast(prd_occasion occasion, int limit = 200000);
    longint start = cycle;
    while (occasion.tlast_cycle < 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("occasion %0d was not accepted within %0d cycles", occasion.number, limit));
        return;
      end
    end
  endtask

  task automatic wait_records(prd_occasion occasion, int beats, int limit = 200000);
    longint start = cycle;
    while (occasion.received < beats) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("occasion %0d: only %0d of %0d beats within %0d cycles",
                       occasion.number, occasion.received, beats, limit));
        return;
      end
    end
  endtask

  task automatic wait_offer(prd_occasion occasion, int limit = 200000);
    longint start = cycle;
    while (occasion.first_offer_cycle < 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("occasion %0d: no record offered within %0d cycles", occasion.number, limit));
        return;
      end
    end
  endtask

  task automatic wait_source_beats(int beats, int limit = 100000);
    longint start = cycle;
    while (current_frame == null || frame_beat < beats) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("the sample stream did not reach beat %0d within %0d cycles", beats, limit));
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit = 400000);
    longint start = cycle;
    while (outstanding.size() != 0 || frame_queue.size() != 0 || current_frame != null) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d occasion(s) and %0d frame(s) still pending after %0d cycles",
                       outstanding.size(), frame_queue.size() + (current_frame != null), limit));
        return;
      end
    end
  endtask

  task automatic wait_idle(string what);
    wait_drained();
    poll_register(ADDR_STATUS, 32'h7, 32'h2, 10000, {what, ": engine idle"});
  endtask

  // ===================================================================
  // Resets
  // ===================================================================

  // Asserted and released in the first half of a cycle, so that the
  // next sample of the outputs already sees the new level. The AHB side
  // is read while the core is held in reset. A hold_cycles of 0 gives a
  // pulse across one rising edge and -1 a pulse that ends before the
  // next rising edge, with no AHB reads. With keep_frame the frame in
  // progress stays offered and goes on after the next commit; otherwise
  // the probe beat is offered until then.
  task automatic core_reset_pulse(int hold_cycles, prd_config configuration, string what,
                                  bit keep_frame = 1'b0);
    note($sformatf("core reset: %s", what));
    @(posedge clk);
    #(clk_high_ns * (0.1 + 0.08 * random_below(10)));
    rst_n = 1'b0;
    core_reset_fell();
    if (!keep_frame) begin
      source_abort = 1'b1;
      probe_active = 1'b1;
    end
    if (hold_cycles < 0) begin
      @(negedge clk);
      #(clk_low_ns * 0.2);
    end else begin
      if (hold_cycles != 0)
        fork
          repeat (hold_cycles) @(posedge clk);
          begin
            read_expect(ADDR_ID, ID_VALUE, "ID during core reset");
            read_expect(ADDR_GLOBAL, configuration.register_value(ADDR_GLOBAL) & field_mask(ADDR_GLOBAL),
                        "GLOBAL during core reset");
          end
        join
      @(posedge clk);
      #(clk_high_ns * (0.1 + 0.08 * random_below(10)));
    end
    rst_n = 1'b1;
    core_reset_rose();
  endtask

  task automatic ahb_reset_pulse(int hold_hcycles, string what);
    note($sformatf("AHB reset: %s", what));
    @(posedge hclk);
    #(hclk_half_ns * (0.1 + 0.08 * random_below(10)));
    hresetn = 1'b0;
    repeat (hold_hcycles) @(posedge hclk);
    #(hclk_half_ns * (0.1 + 0.08 * random_below(10)));
    hresetn = 1'b1;
  endtask

  // Nothing is judged until both resets have had ten hclk cycles to act,
  // because a netlist may start from any state.
  task automatic start_up();
    #0.1;
    rst_n        = 1'b0;
    hresetn      = 1'b0;
    probe_active = 1'b1;
    core_reset_fell();
    repeat (10) @(posedge hclk);
    checks_armed = 1'b1;
    @(posedge hclk);
    #(hclk_half_ns * 0.3);
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #(clk_high_ns * 0.3);
    rst_n = 1'b1;
    core_reset_rose();
    repeat (10) @(posedge hclk);
    check_reset_values("after reset");
    probe_active = 1'b0;
    if (sram_watch_required && sram_probes != BANKS)
      fail($sformatf("+sram_watch is given, but %0d of the %0d SRAM probes are bound", sram_probes, BANKS));
  endtask

  // ===================================================================
  // Runs
  // ===================================================================

  // Each configuration after the first is committed while the occasion
  // before it is processed, so the occasions follow each other closely.
  task automatic run_configs(prd_config configs[$], int gap_percent);
    prd_occasion occasion;
    foreach (configs[i]) begin
      if (i == 0) begin
        configure(configs[i]);
      end else begin
        wait_tlast(occasion);
        stage_config(configs[i]);
        commit({"next case ", configs[i].label()});
        wait_commit_taken({"next case ", configs[i].label()}, 100000);
      end
      occasion = queue_frame(configs[i].source, configs[i], i % 2 == 1 ? gap_percent : 0);
    end
    wait_drained();
  endtask

  task automatic run_cases(string names[$], int gap_percent);
    prd_config configs[$];
    prd_config configuration;
    foreach (names[i]) begin
      configuration = new(load_case(names[i]));
      configs.push_back(configuration);
    end
    run_configs(configs, gap_percent);
  endtask

  // Step D of every record of the two unit dumps whose peak lies in a
  // window, with K_D at the threshold on the nearer side: the largest
  // value that passes or the smallest that fails.
  task automatic test_channel();
    string     names[$] = '{CASE_ETU_7, CASE_ETU_14, CASE_NOISE};
    string     sets[$]  = '{UNIT_RESTRICTED, UNIT_UNRESTRICTED};
    prd_config configs[$];
    prd_config configuration;
    prd_case   source;
    int        limit;
    int        tag;
    longint    above;
    longint    below;
    string     outcome;
    foreach (names[i]) begin
      configuration = new(load_case(names[i]));
      configs.push_back(configuration);
    end
    foreach (sets[i]) begin
      source = load_unit_set(sets[i]);
      for (int record = 0; record < RECORDS_PER_ROOT; record++) begin
        limit = source.step_d_limit(record);
        if (source.peak_window[record] < 0 || limit < 0 || limit >= K_D_LARGEST)
          continue;
        above = source.step_d_left[record] - longint'(limit) * source.noise_num[record];
        below = longint'(limit + 1) * source.noise_num[record] - source.step_d_left[record];
        tag           = next_tag();
        configuration = new(source, tag);
        configuration.set_k_d(above <= below ? limit : limit + 1);
        outcome = above <= below ? "passes" : "fails";
        note($sformatf("%s iteration %0d, peak in window %0d: step D %s at K_D %0d", source.name, record,
                       source.peak_window[record], outcome, configuration.k_d));
        configs.push_back(configuration);
      end
    end
    run_configs(configs, 20);
  endtask

  // The root with no restricted shift runs second, between two roots
  // that have windows.
  task automatic test_doppler();
    string names[$];
    if (preamble_count(500, 46, 1'b1) != 5 || preamble_count(129, 46, 1'b1) != 0)
      fail("the bench's count of restricted cyclic shifts differs from the examples of the specification");
    names = '{CASE_RESTRICTED, CASE_NO_SHIFT, CASE_DOPPLER_625, CASE_DOPPLER_1340, CASE_U370_ALONE};
    run_cases(names, 20);
    if (no_window_records != RECORDS_PER_ROOT)
      fail($sformatf("%0d records of a root with no restricted shift were checked, %0d expected",
                     no_window_records, RECORDS_PER_ROOT));
  endtask

  task automatic test_workload();
    string names[$];
    names = '{CASE_TWO_ROOTS_LOW, CASE_TWO_ROOTS_HIGH};
    run_cases(names, 0);
    $display("root start to root start: %0d cycles within an occasion, %0d across occasions",
             root_cycles_inner, root_cycles_max);
    $display("FIGURE root_cycles %0d", root_cycles_max);
    if (root_cycles_max == 0)
      fail("no root start was measured");
    else if (root_cycles_max > LATENCY_LIMIT_PER_ROOT)
      fail($sformatf("root_cycles %0d exceeds %0d", root_cycles_max, LATENCY_LIMIT_PER_ROOT));
  endtask

  task automatic test_latency();
    prd_case     one;
    prd_case     two;
    prd_config   one_config;
    prd_config   two_config;
    prd_occasion last;
    one        = load_case(CASE_UNRESTRICTED);
    two        = load_case(CASE_TWO_ROOTS_MIXED);
    one_config = new(one);
    two_config = new(two);

    configure(one_config);
    void'(queue_frame(one, one_config, 0));
    last = queue_frame(one, one_config, 35);
    wait_tlast(last);
    stage_config(two_config);
    commit("two-root configuration");
    wait_commit_taken("two-root configuration", 100000);
    void'(queue_frame(two, two_config, 35));
    void'(queue_frame(two, two_config, 0));
    wait_drained();

    for (int roots = 1; roots <= 2; roots++)
      if (latency_count[roots] < 2)
        fail($sformatf("only %0d occasion(s) of %0d root(s) had a valid latency",
                       latency_count[roots], roots));
  endtask

  // The second occasion waits with s_axis_tvalid high while the first is
  // held with its output FIFO full before its last iteration.
  task automatic test_backpressure();
    prd_case     two;
    prd_config   two_config;
    prd_occasion first;
    prd_occasion second;
    two        = load_case(CASE_TWO_ROOTS_HIGH);
    two_config = new(two);

    configure(two_config);
    sink_mode = SINK_STALL;
    first     = queue_frame(two, two_config, 0);
    second    = queue_frame(two, two_config, 10);
    wait_offer(first);
    note("records held by m_axis_tready low");
    repeat (3000) @(posedge clk);

    sink_mode     = SINK_RANDOM;
    sink_low_max  = 900;
    sink_high_max = 8;
    wait_records(first, (first.records() - RECORDS_STORED - 1) * BEATS_PER_RECORD);
    sink_mode = SINK_STALL;
    note($sformatf("output FIFO full before the last iteration of occasion %0d", first.number));
    repeat (2500) @(posedge clk);
    if (second.tlast_cycle >= 0 || frame_beat != 0)
      fail("the next occasion was taken while the held one was in progress");

    // next occasion with m_axis_tready high, so its latency is exact
    sink_mode = SINK_READY;
    wait_records(second, second.beats(), 300000);
    if (!second.latency_valid)
      fail("the occasion after the held one has no measured latency");

    sink_mode     = SINK_RANDOM;
    sink_low_max  = 40;
    sink_high_max = 6;
    void'(queue_frame(two, two_config, 0));
    wait_drained();
    sink_mode = SINK_READY;
  endtask

  task automatic test_malformed();
    prd_case     source;
    prd_config   configuration;
    prd_occasion good;
    source        = load_case(CASE_ALIAS_USERS);
    configuration = new(source);

    configure(configuration);
    queue_bad_frame(source, 1);
    queue_bad_frame(source, OCCASION_BEATS - 1, 15);
    queue_bad_frame(source, OCCASION_BEATS + 1, 15);
    good = queue_frame(source, configuration, 0);
    wait_tlast(good);
    read_expect(ADDR_FRAME_ERRORS, 32'd3, "FRAME_ERRORS after three short or long frames");
    read_expect(ADDR_OCCASIONS, 32'd0, "OCCASIONS before the good frame has been processed");
    wait_drained();
  endtask

  task automatic wait_after_tlast(prd_occasion occasion, int cycles);
    wait_tlast(occasion);
    while (cycle + 1 < occasion.tlast_cycle + cycles)
      @(posedge clk);
  endtask

  task automatic test_core_reset();
    prd_case     source;
    prd_config   configuration;
    prd_occasion occasion;
    source        = load_case(CASE_RESTRICTED);
    configuration = new(source);

    configure(configuration);

    // during input; the rest of the frame follows the commit
    occasion = queue_frame(source, configuration, 10);
    wait_source_beats(400);
    core_reset_pulse(12, configuration, "during input, beat 400", 1'b1);
    occasion = queue_frame(source, configuration, 0);
    recover_core_reset(configuration);
    wait_tlast(occasion);
    read_expect(ADDR_FRAME_ERRORS, 32'd1, "FRAME_ERRORS after the rest of the cut frame");
    wait_drained();

    // record held
    sink_mode = SINK_STALL;
    occasion  = queue_frame(source, configuration, 0);
    wait_offer(occasion);
    repeat (400) @(posedge clk);
    core_reset_pulse(20, configuration, "record held by m_axis_tready low");
    sink_mode = SINK_READY;
    recover_core_reset(configuration);

    // mid-transform, pass 7 of antenna 0
    occasion = queue_frame(source, configuration, 0);
    wait_after_tlast(occasion, 4300);
    core_reset_pulse(8, configuration, "mid-transform, 4,300 cycles after s_axis_tlast");
    recover_core_reset(configuration);

    // Short pulses leave the internal reset on for two or three cycles,
    // less than the transform pipeline, and the next occasion follows at
    // once. Passes 2 and 4 write WB0, which pass 1 of that occasion reads.
    occasion = queue_frame(source, configuration, 0);
    wait_after_tlast(occasion, 3560);
    core_reset_pulse(0, configuration, "one cycle, mid-transform, 3,560 cycles after s_axis_tlast");
    occasion = queue_frame(source, configuration, 0);
    recover_core_reset(configuration);
    wait_records(occasion, occasion.beats());

    occasion = queue_frame(source, configuration, 0);
    wait_after_tlast(occasion, 3060);
    core_reset_pulse(-1, configuration, "under one cycle, mid-transform, 3,060 cycles after s_axis_tlast");
    occasion = queue_frame(source, configuration, 0);
    recover_core_reset(configuration);
    wait_records(occasion, occasion.beats());

    // mid-cancellation, after two records
    occasion = queue_frame(source, configuration, 0);
    wait_records(occasion, 2 * BEATS_PER_RECORD);
    core_reset_pulse(8, configuration, "mid-cancellation, two records out");
    recover_core_reset(configuration);

    occasion = queue_frame(source, configuration, 0);
    wait_drained();
  endtask

  // The staging registers survive a core reset and the status counters
  // restart. The probe beat stays offered until the commit is written.
  task automatic recover_core_reset(prd_config configuration);
    repeat (40) @(posedge clk);
    poll_register(ADDR_STATUS, 32'h7, 32'h0, 2000, "STATUS after core reset");
    read_expect(ADDR_OCCASIONS, 32'd0, "OCCASIONS after core reset");
    read_expect(ADDR_FRAME_ERRORS, 32'd0, "FRAME_ERRORS after core reset");
    check_staging(configuration, "staging after core reset");
    probe_active = 1'b0;
    @(negedge clk);
    commit("after core reset");
    wait_commit_taken("after core reset");
  endtask

  task automatic test_ahb_reset();
    prd_case     old_case;
    prd_case     new_case;
    prd_config   configs[2];
    prd_occasion occasion;
    int          current    = 0;
    int          offsets[$] = '{0, 1, 3};
    old_case   = load_case(CASE_ETU_7);
    new_case   = load_case(CASE_ETU_14);
    configs[0] = new(old_case);
    configs[1] = new(new_case);

    // The resets here are timed against the run's own transfers, so the
    // counters are read at fixed points instead.
    counter_watch = 1'b0;

    configure(configs[0]);
    occasion = queue_frame(old_case, configs[0], 0);
    wait_tlast(occasion);
    repeat (2000) @(posedge clk);
    ahb_reset_pulse(3, "mid-occasion");

    // first hclk cycle after the reset, pipelined
    ahb_lock();
    ahb_add(1'b1, ADDR_GLOBAL, 32'h003C_0B02);
    ahb_add(1'b1, ADDR_K_E, 32'h0000_005A);
    ahb_add(1'b0, ADDR_GLOBAL);
    ahb_add(1'b0, ADDR_K_E);
    ahb_add(1'b0, ADDR_K_AB);
    ahb_add(1'b0, root_address(0));
    ahb_execute();
    note($sformatf("first transfer after the AHB reset: %0d wait state(s)", ahb_list[0].waits));
    if (ahb_list[0].waits < BUS_RELEASE_WAITS)
      fail($sformatf("a write right after an AHB reset of 3 hclk cycles ended after %0d wait state(s), the internal reset needs %0d",
                     ahb_list[0].waits, BUS_RELEASE_WAITS));
    if (ahb_list[0].resp || ahb_list[1].resp)
      fail("a write right after the AHB reset got ERROR");
    if (ahb_list[2].rdata !== 32'h003C_0B02 || ahb_list[3].rdata !== 32'h0000_005A)
      fail($sformatf("writes right after the AHB reset read back as 0x%08h and 0x%08h",
                     ahb_list[2].rdata, ahb_list[3].rdata));
    if (ahb_list[4].rdata !== reset_value(ADDR_K_AB) || ahb_list[5].rdata !== reset_value(root_address(0)))
      fail($sformatf("K_AB and ROOT0 read 0x%08h and 0x%08h after the AHB reset",
                     ahb_list[4].rdata, ahb_list[5].rdata));
    ahb_unlock();
    poll_register(ADDR_STATUS, 32'h7, 32'h6, 50, "STATUS during an occasion after the AHB reset");

    // wait states from the other slave
    ahb_lock();
    ahb_add_other(32'h0ABC_0DEF, 3);
    ahb_add(1'b1, ADDR_K_AB, 32'h0123_0456);
    ahb_add_other(32'h0111_0222, 4);
    ahb_add_withdrawn(ADDR_K_CD, 32'h0333_0444);
    ahb_add(1'b0, ADDR_K_AB);
    ahb_add(1'b0, ADDR_K_CD);
    ahb_execute();
    if (ahb_list[4].rdata !== 32'h0123_0456)
      fail($sformatf("K_AB reads 0x%08h after a write behind another slave's wait states",
                     ahb_list[4].rdata));
    if (ahb_list[5].rdata !== reset_value(ADDR_K_CD))
      fail($sformatf("K_CD reads 0x%08h: an address phase was taken while ahb_hready was low",
                     ahb_list[5].rdata));
    ahb_unlock();

    // transfer behind an ERROR response
    ahb_lock();
    ahb_add(1'b1, ADDR_GLOBAL, 32'h0000_0700);
    ahb_add(1'b1, ADDR_K_E, 32'h0000_00A7);
    ahb_add(1'b0, ADDR_GLOBAL);
    ahb_add(1'b0, ADDR_K_E);
    ahb_execute();
    if (!ahb_list[0].resp || ahb_list[1].resp)
      fail("NUM_ROOTS 0 must get ERROR and the write behind it OKAY");
    if (ahb_list[2].rdata !== 32'h003C_0B02 || ahb_list[3].rdata !== 32'h0000_00A7)
      fail($sformatf("GLOBAL and K_E read 0x%08h and 0x%08h after a write behind an ERROR",
                     ahb_list[2].rdata, ahb_list[3].rdata));
    ahb_unlock();

    // first hclk cycle after a long reset
    long_reset_writes();

    abandoned_write();
    wait_idle("occasion across the AHB reset");
    check_counters("after the occasion across the AHB resets");

    // AHB reset around a pending commit: either configuration, in full
    foreach (offsets[i]) begin
      stage_config(configs[1 - current]);
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "commit before an AHB reset");
      repeat (offsets[i]) @(posedge hclk);
      ahb_reset_pulse(2, $sformatf("%0d hclk cycles after a commit write", offsets[i]));
      poll_register(ADDR_STATUS, 32'h1, 32'h0, 200, "COMMIT_PENDING after the AHB reset");
      check_counters($sformatf("after an AHB reset, %0d occasion(s) since the core reset",
                               occasions_since_core_reset));
      repeat (20) @(posedge hclk);
      occasion = queue_frame(old_case, configs[current], 0);
      add_candidate(occasion, configs[1 - current]);
      wait_drained();
      check_counters("after an occasion");
      note($sformatf("AHB reset %0d hclk cycles after the commit write: the core used %s", offsets[i],
                     occasion.candidate[occasion.chosen].label()));
      if (occasion.chosen == 1)
        current = 1 - current;
    end
  endtask

  // A reset of 12 cycles outlasts the seven-cycle drop of a stale data
  // phase, which a pulse of 3 cycles never reaches, so the transfers
  // after it are taken while the drop can still act.
  task automatic long_reset_writes();
    ahb_reset_pulse(12, "twelve hclk cycles");
    ahb_lock();
    ahb_add(1'b1, preamble_address(2), 32'h0000_0009);
    ahb_add(1'b1, ADDR_K_CD, 32'h0155_0266);
    ahb_add(1'b0, preamble_address(2));
    ahb_add(1'b0, ADDR_K_CD);
    ahb_add(1'b0, ADDR_GLOBAL);
    ahb_execute();
    note($sformatf("first transfer after an AHB reset of 12 hclk cycles: %0d wait state(s)", ahb_list[0].waits));
    if (ahb_list[0].waits < BUS_RELEASE_WAITS)
      fail($sformatf("a write right after an AHB reset of 12 hclk cycles ended after %0d wait state(s), the internal reset needs %0d",
                     ahb_list[0].waits, BUS_RELEASE_WAITS));
    if (ahb_list[0].resp || ahb_list[1].resp)
      fail("a write right after an AHB reset of 12 hclk cycles got ERROR");
    if (ahb_list[2].rdata !== 32'h0000_0009 || ahb_list[3].rdata !== 32'h0155_0266)
      fail($sformatf("writes right after an AHB reset of 12 hclk cycles read back as 0x%08h and 0x%08h",
                     ahb_list[2].rdata, ahb_list[3].rdata));
    if (ahb_list[4].rdata !== reset_value(ADDR_GLOBAL))
      fail($sformatf("GLOBAL reads 0x%08h after an AHB reset of 12 hclk cycles", ahb_list[4].rdata));
    ahb_unlock();
  endtask

  // A write whose data phase waits for the end of one AHB reset is
  // abandoned by a second reset, and must leave nothing behind. ahb_hready
  // must stay low from the write's data phase until the second reset.
  task automatic abandoned_write();
    bit taken          = 1'b0;
    int edges_in_reset = 0;
    ahb_lock();
    ahb_reset_pulse(3, "before a write that the next reset abandons");
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hburst = HBURST_SINGLE;
    ahb_haddr  = ADDR_K_E;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    #(SETTLE_NS);
    if (ahb_hready !== 1'b1)
      fail("the address phase of the write to be abandoned was not taken, so the check is void");
    @(negedge hclk);
    drive_address_idle();
    ahb_hwdata = 32'h0000_0077;
    fork
      ahb_reset_pulse(3, "during the wait states of a write");
      while (edges_in_reset < 3) begin
        #(SETTLE_NS);
        if (ahb_hready === 1'b1)
          taken = 1'b1;
        @(negedge hclk);
        if (hresetn === 1'b0)
          edges_in_reset++;
      end
    join
    if (taken)
      fail("the write after the AHB reset completed before the second reset, so the check is void");
    ahb_unlock();
    repeat (40) @(posedge hclk);
    read_expect(ADDR_K_E, reset_value(ADDR_K_E), "K_E after its write was abandoned by an AHB reset");
    check_counters("after two AHB resets");
  endtask

  // Eight slots of one occasion, each running one of the two roots of a
  // two-root case with its own preamble rotation.
  task automatic test_roots();
    prd_case     source;
    prd_config   configuration;
    int          pattern[MAX_ROOTS] = '{0, 1, 1, 0, 1, 0, 0, 1};
    source        = load_case(CASE_TWO_ROOTS_LOW);
    configuration = new(source);
    for (int slot = 0; slot < MAX_ROOTS; slot++)
      configuration.use_root(slot, pattern[slot], 7 * slot);

    configure(configuration);
    check_staging(configuration, "eight-slot staging");
    void'(queue_frame(source, configuration, 0));
    wait_drained(400000);
    $display("root start to root start in the eight-root occasion: up to %0d cycles", root_cycles_inner);
  endtask

  task automatic test_commit();
    prd_case     first_case;
    prd_case     second_case;
    prd_config   first;
    prd_config   second;
    prd_config   third;
    prd_occasion occasion;
    int          third_tag;
    first_case  = load_case(CASE_RESTRICTED);
    second_case = load_case(CASE_COLLIDING);
    third_tag   = next_tag();
    first       = new(first_case);
    second      = new(second_case);
    third       = new(first_case, third_tag, 21);

    configure(first);
    read_expect(ADDR_STATUS, 32'h2, "STATUS configured and idle");

    // commit during processing
    occasion = queue_frame(first_case, first, 0);
    wait_tlast(occasion);
    repeat (500) @(posedge clk);
    read_expect(ADDR_STATUS, 32'h6, "STATUS during an occasion");
    stage_config(second);
    commit("during an occasion");
    write_expect(ADDR_K_E, 32'h0000_0011, 1'b1, "K_E write while a commit is pending");
    write_expect(root_address(0), 32'h0007_0005, 1'b1, "ROOT0 write while a commit is pending");
    write_expect(ADDR_CTRL, 32'h1, 1'b1, "commit write while a commit is pending");
    read_expect(ADDR_STATUS, 32'h7, "STATUS with a commit pending");
    check_staging(second, "staging after writes refused while pending");
    wait_commit_taken("commit during an occasion", 100000);
    if (occasion.received != occasion.beats())
      fail("the commit was taken before the occasion had ended");

    // field ranges, sizes and unmapped addresses
    range_checks();
    check_staging(second, "staging after refused writes");

    // A commit write held behind another slave's wait states, with that
    // slave's write data on ahb_hwdata meanwhile. Taken twice, the second
    // copy would get ERROR as a commit while one is pending.
    ahb_lock();
    ahb_add_other(32'h0000_0001, 4);
    ahb_add(1'b1, ADDR_CTRL, 32'h1);
    ahb_add(1'b0, ADDR_STATUS);
    ahb_execute();
    if (ahb_list[1].resp !== 1'b0)
      fail("a commit write held behind another slave's wait states got ERROR");
    if (ahb_list[2].rdata[STATUS_COMMIT_PENDING] !== 1'b1)
      fail($sformatf("STATUS reads 0x%08h after a commit write held by another slave, COMMIT_PENDING expected",
                     ahb_list[2].rdata));
    ahb_unlock();
    wait_commit_taken("commit behind another slave's wait states");

    // commit during reception
    occasion = queue_frame(second_case, second, 0);
    wait_source_beats(400);
    stage_config(third);
    commit("during reception");
    wait_commit_taken("commit during reception", 100000);
    if (occasion.received != occasion.beats())
      fail("the commit was taken before the occasion had ended");
    occasion = queue_frame(first_case, third, 0);
    wait_drained();

    first_beat_commits(third, first);
  endtask

  // A commit write ends on each side of the first beat of a frame that
  // waits behind an occasion, so that its request reaches the core as the
  // frame starts. The port must stay open to the frame's s_axis_tlast, and
  // a commit whose write ended after the first beat must wait for that
  // frame's occasion. At the edge of the first beat or earlier the commit
  // may be taken ahead of the frame, which then uses it.
  task automatic first_beat_commits(prd_config current, prd_config other);
    int        delays[$] = '{-1, 0, 1, 2};
    prd_config swap;
    foreach (delays[i]) begin
      first_beat_commit(current, other, delays[i]);
      swap    = current;
      current = other;
      other   = swap;
    end
  endtask

  // hclk runs at four clk periods in this run, so the end of the data
  // phase can only be placed on that grid. The occasion ahead is started
  // so that the first beat of the next frame falls delay cycles off it.
  task automatic first_beat_commit(prd_config current, prd_config next_config, int delay);
    prd_occasion occasion;
    prd_occasion next;
    int          hclk_cycles = int'($floor(2.0 * hclk_half_ns / clk_period_ns + 0.5));
    longint      grid;
    longint      first_beat;
    longint      issue_cycle;
    longint      end_cycle;
    bit          taken_after;
    string       used;
    string       taken;
    string       what = $sformatf("commit write ending %0d cycle(s) after the first beat of a frame", delay);

    poll_register(ADDR_STATUS, 32'h7, 32'h2, 10000, {what, ": engine idle"});
    while (s_axis_tready !== 1'b1)
      @(posedge clk);

    // occasion ahead
    @(posedge hclk);
    #(SETTLE_NS);
    grid = cycle;
    do begin
      @(posedge clk);
      #(SETTLE_NS);
    end while ((cycle + OCCASION_BEATS + NEXT_FRAME_CYCLES + delay - grid) % hclk_cycles != 0);
    occasion = queue_frame(current.source, current, 0);
    next     = queue_frame(current.source, current, 0);
    add_candidate(next, next_config);
    wait_tlast(occasion);
    first_beat = occasion.tlast_cycle + NEXT_FRAME_CYCLES;
    stage_config(next_config);

    // The address phase is taken at the next hclk edge and the data phase
    // is expected to have two wait states.
    ahb_lock();
    do begin
      @(posedge hclk);
      #(SETTLE_NS);
    end while (cycle + 4 * hclk_cycles < first_beat + delay);
    issue_cycle = cycle;
    ahb_add(1'b1, ADDR_CTRL, 32'h1);
    ahb_add(1'b0, ADDR_STATUS);
    ahb_execute();
    end_cycle = issue_cycle + hclk_cycles * (2 + ahb_list[0].waits);
    if (ahb_list[0].resp !== 1'b0)
      fail($sformatf("%s: commit write got ERROR", what));
    if (ahb_list[1].rdata[STATUS_COMMIT_PENDING] !== 1'b1)
      fail($sformatf("%s: STATUS reads 0x%08h right after the commit write, COMMIT_PENDING expected",
                     what, ahb_list[1].rdata));
    ahb_unlock();

    wait_tlast(next);
    wait_commit_taken(what, 100000);
    taken_after = next.received == next.beats();
    if (end_cycle != first_beat + delay)
      fail($sformatf("%s: the data phase ended %0d cycle(s) after the scheduled first beat, so the check is void",
                     what, end_cycle - first_beat));
    else if (delay > 0 && next.first_beat_cycle != first_beat)
      fail($sformatf("%s: the first beat came %0d cycles after the s_axis_tlast ahead, the schedule gives %0d, so the check is void",
                     what, next.first_beat_cycle - occasion.tlast_cycle, NEXT_FRAME_CYCLES));
    wait_drained();
    used  = next.chosen == 0 ? "old" : "committed";
    taken = taken_after ? "after it" : "before it ended";
    note($sformatf("%s: first beat %0d cycles after the s_axis_tlast ahead, occasion on the %s configuration, commit taken %s",
                   what, next.first_beat_cycle - occasion.tlast_cycle, used, taken));

    // The configuration that the occasion used follows from its tag.
    if (delay > 0 && (next.chosen != 0 || !taken_after))
      fail($sformatf("%s: the commit was taken before that frame's occasion had ended", what));
    else if (next.chosen == 0 && !taken_after)
      fail($sformatf("%s: the occasion kept the old configuration, yet the commit was taken before it ended", what));
    else if (next.chosen == 0 && next.first_beat_cycle != first_beat)
      fail($sformatf("%s: the port opened %0d cycles late with no commit taken", what,
                     next.first_beat_cycle - first_beat));
  endtask

  task automatic range_checks();
    bit [11:0] unmapped[$] = '{12'h024, 12'h028, 12'h03C, 12'h080, 12'h100, 12'hFFC};
    bit [31:0] burst_data[$];
    bit [31:0] data;
    bit        resp;

    write_expect(ADDR_GLOBAL, 32'h0000_0700, 1'b1, "NUM_ROOTS 0");
    write_expect(ADDR_GLOBAL, 32'h0000_0709, 1'b1, "NUM_ROOTS 9");
    write_expect(ADDR_GLOBAL, 32'h0000_070F, 1'b1, "NUM_ROOTS 15");
    write_expect(ADDR_GLOBAL, 32'h0000_0001, 1'b1, "SLIDE_LEN 0");
    write_expect(root_address(3), 32'h000D_0000, 1'b1, "U 0");
    write_expect(root_address(3), 32'h000D_0347, 1'b1, "U 839");
    write_expect(root_address(3), 32'h000D_03FF, 1'b1, "U 1023");
    write_expect(root_address(5), 32'h0000_0001, 1'b1, "N_CS 0");
    write_expect(root_address(5), 32'h0001_0001, 1'b1, "N_CS 1");
    write_expect(root_address(5), 32'h0348_0001, 1'b1, "N_CS 840");
    write_expect(root_address(5), 32'h03FF_0001, 1'b1, "N_CS 1023");

    write_expect(ADDR_K_E, 32'h0000_0033, 1'b1, "byte write", 3'd0);
    write_expect(ADDR_K_E, 32'h0000_0033, 1'b1, "halfword write", 3'd1);
    write_expect(ADDR_K_E, 32'h0000_0033, 1'b1, "doubleword write", 3'd3);
    write_expect(ADDR_K_E + 12'h2, 32'h0000_0033, 1'b1, "unaligned write");
    ahb_read(ADDR_K_E, data, resp, 3'd0);
    if (!resp)
      fail("a byte read got OKAY");

    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, "unmapped read");
      write_expect(unmapped[i], 32'h1, 1'b1, "unmapped write");
    end

    // The response to these is not specified, their effect is.
    ahb_write(ADDR_ID, 32'h0, resp);
    read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    ahb_write(ADDR_OCCASIONS, 32'h0, resp);
    read_expect(ADDR_OCCASIONS, 32'(occasions_since_core_reset), "OCCASIONS after a write");
    ahb_write(ADDR_FRAME_ERRORS, 32'h5, resp);
    read_expect(ADDR_FRAME_ERRORS, 32'(frame_errors_since_core_reset), "FRAME_ERRORS after a write");
    ahb_write(ADDR_CTRL, 32'h0, resp);
    read_expect(ADDR_STATUS, 32'h2, "STATUS after writing 0 to CTRL");
    ahb_write(ADDR_GLOBAL, 32'hFF5C_F7F1, resp);
    read_expect(ADDR_GLOBAL, resp ? staged_config.register_value(ADDR_GLOBAL) : 32'h005C_0701,
                "GLOBAL after a write with unused bits set");

    // incrementing bursts
    ahb_lock();
    burst_data = '{32'h0345_0678, 32'h0789_0ABC, 32'h0000_00C3};
    ahb_add_burst(1'b1, ADDR_K_AB, burst_data);
    ahb_add_burst(1'b0, ADDR_K_AB, burst_data);
    ahb_execute();
    foreach (ahb_list[i])
      if (ahb_list[i].trans != HTRANS_BUSY && ahb_list[i].resp !== 1'b0)
        fail($sformatf("burst transfer to 0x%03h got ERROR", ahb_list[i].addr));
    foreach (ahb_list[i])
      if (!ahb_list[i].write && ahb_list[i].trans != HTRANS_BUSY
          && ahb_list[i].rdata !== burst_data[(ahb_list[i].addr - ADDR_K_AB) / 4])
        fail($sformatf("burst read of 0x%03h returned 0x%08h after a burst write of 0x%08h",
                       ahb_list[i].addr, ahb_list[i].rdata,
                       burst_data[(ahb_list[i].addr - ADDR_K_AB) / 4]));
    ahb_unlock();

    // limits that must be taken
    write_expect(ADDR_GLOBAL, 32'h00FF_0F08, 1'b0, "NUM_ROOTS 8, SLIDE_LEN 15");
    read_expect(ADDR_GLOBAL, 32'h00FF_0F08, "NUM_ROOTS 8, SLIDE_LEN 15");
    write_expect(root_address(7), 32'h0347_1346, 1'b0, "U 838, N_CS 839, RESTRICTED");
    read_expect(root_address(7), 32'h0347_1346, "U 838, N_CS 839, RESTRICTED");
    write_expect(root_address(7), 32'h0002_0001, 1'b0, "U 1, N_CS 2");
    read_expect(root_address(7), 32'h0002_0001, "U 1, N_CS 2");
    write_expect(ADDR_K_AB, 32'h0FFF_0FFF, 1'b0, "K_A and K_B at their largest");
    read_expect(ADDR_K_AB, 32'h0FFF_0FFF, "K_A and K_B at their largest");
    stage_config(staged_config);
  endtask

  // ===================================================================
  // Run control
  // ===================================================================

  task automatic report_latency();
    longint per_root = 0;
    longint spread   = 0;
    int     measured = 0;
    for (int roots = 1; roots <= MAX_ROOTS; roots++) begin
      if (latency_count[roots] == 0)
        continue;
      measured++;
      $display("latency with %0d root(s): %0d occasion(s), %0d to %0d cycles", roots,
               latency_count[roots], latency_min[roots], latency_max[roots]);
      if ((latency_max[roots] + roots - 1) / roots > per_root)
        per_root = (latency_max[roots] + roots - 1) / roots;
      if (latency_max[roots] - latency_min[roots] > spread)
        spread = latency_max[roots] - latency_min[roots];
      if (latency_max[roots] != latency_min[roots])
        fail($sformatf("latency of %0d-root occasions varies by %0d cycles", roots,
                       latency_max[roots] - latency_min[roots]));
      if (latency_max[roots] > longint'(roots) * LATENCY_LIMIT_PER_ROOT)
        fail($sformatf("latency %0d exceeds %0d cycles per root", latency_max[roots],
                       LATENCY_LIMIT_PER_ROOT));
    end
    if (measured != 0) begin
      $display("FIGURE latency_per_root %0d", per_root);
      $display("FIGURE latency_spread_cycles %0d", spread);
    end
  endtask

  task automatic finish_run();
    wait_drained();
    sink_mode = SINK_READY;
    repeat (100) @(posedge clk);
    poll_register(ADDR_OCCASIONS, 32'hFFFF, 32'(occasions_since_core_reset), 8000, "OCCASIONS");
    read_expect(ADDR_FRAME_ERRORS, 32'(frame_errors_since_core_reset), "FRAME_ERRORS");
    poll_register(ADDR_STATUS, 32'h7, 32'h2, 8000, "STATUS at the end");
    repeat (20) @(posedge clk);
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready is low with the engine idle and configured");
    report_latency();
    if (sram_probes != 0)
      $display("SRAM requests watched: %0d writes to the work and profile banks, %0d blocks of %0d words",
               sram_writes, blocks_checked, WORDS);
    else
      $display("SRAM requests not watched: no probe is bound in this build");
    $display("%s: %0d occasion(s) checked, %0d read(s) of STATUS and OCCASIONS before the last sweep ended, %0d cycles",
             test_name, occasions_completed, early_reads, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d error(s)", errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  int watchdog_cycles = 0;

  initial begin : watchdog
    @(posedge clk);
    wait (watchdog_cycles != 0);
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: run %s not finished after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL %0d error(s)", errors);
    $fatal(1, "BENCH FAIL watchdog");
  end

  initial begin : main
    int    seed;
    string names[$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("period_ns=%f", clk_period_ns));

    // The clocks are asynchronous, so the crossings must work at every
    // phase. This run holds one phase for its whole length by running
    // hclk at exactly four clk periods (3.764 ns at 0.941 ns).
    if (test_name == "commit")
      hclk_half_ns = 2.0 * clk_period_ns;
    sram_watch_required = $test$plusargs("sram_watch");
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ 32'(seed);
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = test_name == "channel" || test_name == "commit" ? 1000000 : 500000;
    note($sformatf("run %s, clk period %0.3f ns, hclk period %0.3f ns", test_name, clk_period_ns,
                   2.0 * hclk_half_ns));

    start_up();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "multiuser":    begin
                        names = '{CASE_COLLIDING, CASE_U370_SECOND, CASE_ALIAS_USERS, CASE_U500_GROUPS,
                                  CASE_SECOND_RANGE};
                        run_cases(names, 20);
                      end
      "doppler":      test_doppler();
      "channel":      test_channel();
      "fullscale":    begin
                        names = '{CASE_FULL_SCALE};
                        run_cases(names, 25);
                      end
      "backpressure": test_backpressure();
      "malformed":    test_malformed();
      "core_reset":   test_core_reset();
      "ahb_reset":    test_ahb_reset();
      "commit":       test_commit();
      "roots":        test_roots();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
