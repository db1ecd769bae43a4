// =====================================================================
// sequencer_tb.sv   Sequencer schedule against the cycle budget
// =====================================================================

`timescale 1ns/1ps

module sequencer_tb;

  // ===================================================================
  // Cycle budget
  // ===================================================================

  // Starts as the budget counts them, from the s_axis_tlast edge, and
  // lengths from a unit's start pulse to its done pulse.
  localparam longint SETUP_START      = 3;
  localparam longint CORRELATE_START  = 1613;
  localparam longint TRANSFORM_START  = 2645;
  localparam longint ANTENNA_CYCLES   = 3675;
  localparam longint FIRST_SWEEP      = 16313;
  localparam longint FIT_START        = 18379;
  localparam longint SWEEP_START      = 18493;
  localparam longint ITERATION_CYCLES = 2180;
  localparam longint ROOT_CYCLES      = 35815;

  localparam int SETUP_CYCLES     = 1609;
  localparam int CORRELATE_CYCLES = 1031;
  localparam int TRANSFORM_CYCLES = 2642;
  localparam int SWEEP_CYCLES     = 2064;
  localparam int FIT_CYCLES       = 113;

  // A unit may keep its clock for one pipeline drain after its done
  // pulse. The budget gives the transform's drain: ten passes of 256
  // reads in 2,642 cycles leave 8 cycles a pass.
  localparam int DRAIN_CYCLES = 8;

  // The cancellation unit needs three cycles of its clock after a set-up,
  // before the first sweep, to take the root's values.
  localparam int REFRESH_CYCLES = 3;

  localparam int MAX_PRINTED = 20;

  // ===================================================================
  // Design
  // ===================================================================

  logic            clk = 1'b0;
  logic            rst = 1'b1;
  logic            frame_done = 1'b0;
  logic            frame_active = 1'b0;
  logic            port_open = 1'b0;
  logic            configured = 1'b0;
  logic            commit_waiting = 1'b0;
  logic [3:0]      num_roots = 4'd1;
  logic [7:0][9:0] root_u;
  logic [7:0][9:0] root_n_cs;
  logic [7:0]      root_restricted;
  logic [7:0][5:0] root_preamble_base;
  logic            accept;
  logic            take_allowed;
  logic            busy;
  logic            occasion_done;
  logic            setup_start;
  logic            setup_done;
  logic            correlate_start;
  logic            correlate_done;
  logic            transform_start;
  logic            transform_done;
  logic            sweep_start;
  logic            sweep_first;
  logic            sweep_done;
  logic            fit_start;
  logic            fit_done;
  logic            space = 1'b1;
  logic [1:0]      antenna;
  logic [2:0]      iteration;
  logic [2:0]      root_slot;
  logic [9:0]      u;
  logic [9:0]      n_cs;
  logic            restricted;
  logic [5:0]      preamble_base;
  logic [3:0]      ib_select_correlator;
  logic            wb0_select_transform;
  logic [3:0]      pb_select_transform;
  logic            correlator_enable;
  logic            transform_enable;
  logic            cancel_enable;

  prd_sequencer dut (
    .clk                  (clk),
    .rst                  (rst),
    .frame_done           (frame_done),
    .frame_active         (frame_active),
    .port_open            (port_open),
    .configured           (configured),
    .commit_waiting       (commit_waiting),
    .num_roots            (num_roots),
    .root_u               (root_u),
    .root_n_cs            (root_n_cs),
    .root_restricted      (root_restricted),
    .root_preamble_base   (root_preamble_base),
    .accept               (accept),
    .take_allowed         (take_allowed),
    .busy                 (busy),
    .occasion_done        (occasion_done),
    .setup_start          (setup_start),
    .setup_done           (setup_done),
    .correlate_start      (correlate_start),
    .correlate_done       (correlate_done),
    .transform_start      (transform_start),
    .transform_done       (transform_done),
    .sweep_start          (sweep_start),
    .sweep_first          (sweep_first),
    .sweep_done           (sweep_done),
    .fit_start            (fit_start),
    .fit_done             (fit_done),
    .space                (space),
    .antenna              (antenna),
    .iteration            (iteration),
    .root_slot            (root_slot),
    .u                    (u),
    .n_cs                 (n_cs),
    .restricted           (restricted),
    .preamble_base        (preamble_base),
    .ib_select_correlator (ib_select_correlator),
    .wb0_select_transform (wb0_select_transform),
    .pb_select_transform  (pb_select_transform),
    .correlator_enable    (correlator_enable),
    .transform_enable     (transform_enable),
    .cancel_enable        (cancel_enable)
  );

  always #0.5 clk = !clk;

  // The port follows accept a cycle later, as the input stage does.
  always @(posedge clk)
    port_open <= accept;

  // ===================================================================
  // Reporting
  // ===================================================================

  longint cycle    = 0;
  int     errors   = 0;
  int     passed   = 0;
  int     failed   = 0;
  string  scenario = "start";

  function automatic void error(string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("ERROR %s cycle %0d: %s", scenario, cycle, message);
  endfunction

  // ===================================================================
  // Unit stubs
  // ===================================================================

  // Each answers its start pulse with a done pulse after its budget
  // length. +transform_cycles=N lengthens the transform, so that the
  // runner can show that the schedule checks catch a wrong step.
  int     transform_cycles = TRANSFORM_CYCLES;
  longint setup_due        = -1;
  longint correlate_due    = -1;
  longint transform_due    = -1;
  longint sweep_due        = -1;
  longint fit_due          = -1;

  assign setup_done     = cycle == setup_due;
  assign correlate_done = cycle == correlate_due;
  assign transform_done = cycle == transform_due;
  assign sweep_done     = cycle == sweep_due;
  assign fit_done       = cycle == fit_due;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      setup_due     <= -1;
      correlate_due <= -1;
      transform_due <= -1;
      sweep_due     <= -1;
      fit_due       <= -1;
    end else begin
      if (setup_start)
        setup_due <= cycle + SETUP_CYCLES;
      if (correlate_start)
        correlate_due <= cycle + CORRELATE_CYCLES;
      if (transform_start)
        transform_due <= cycle + transform_cycles;
      if (sweep_start)
        sweep_due <= cycle + SWEEP_CYCLES;
      if (fit_start)
        fit_due <= cycle + FIT_CYCLES;
    end
  end

  // ===================================================================
  // Expected schedule
  // ===================================================================

  typedef enum {SETUP, CORRELATE, TRANSFORM, FIRST, FIT, SWEEP} step_t;

  typedef struct {
    step_t  step;
    int     root;
    int     index;
    longint start;
  } step_event_t;

  step_event_t plan[$];
  longint      anchor        = -1;
  longint      shift         = 0;
  longint      frame_cycle   = -1;
  int          steps_seen    = 0;
  int          occasions     = 0;
  bit          space_low [longint];

  function automatic string step_name(step_t step);
    case (step)
      SETUP:     return "set-up";
      CORRELATE: return "correlate";
      TRANSFORM: return "transform";
      FIRST:     return "first sweep";
      FIT:       return "fit";
      default:   return "sweep";
    endcase
  endfunction

  function automatic void plan_occasion(int roots);
    longint base;
    plan.delete();
    for (int root = 0; root < roots; root++) begin
      base = root * ROOT_CYCLES;
      plan.push_back('{SETUP, root, 0, base + SETUP_START});
      for (int a = 0; a < 4; a++) begin
        plan.push_back('{CORRELATE, root, a, base + CORRELATE_START + a * ANTENNA_CYCLES});
        plan.push_back('{TRANSFORM, root, a, base + TRANSFORM_START + a * ANTENNA_CYCLES});
      end
      plan.push_back('{FIRST, root, 0, base + FIRST_SWEEP});
      for (int i = 0; i < 8; i++) begin
        plan.push_back('{FIT, root, i, base + FIT_START + i * ITERATION_CYCLES});
        plan.push_back('{SWEEP, root, i, base + SWEEP_START + i * ITERATION_CYCLES});
      end
    end
    anchor = -1;
    shift  = 0;
  endfunction

  // An iteration holds at its start while the output has no room: the
  // fit starts in the cycle after space is first seen high.
  function automatic longint fit_expected(longint nominal);
    longint wait_cycle = nominal - 1;
    while (space_low.exists(wait_cycle))
      wait_cycle++;
    return wait_cycle + 1;
  endfunction

  function automatic void step_started(step_t step, int index);
    step_event_t want;
    longint      expected;
    if (plan.size() == 0) begin
      error($sformatf("%s %0d started with no step outstanding", step_name(step), index));
      return;
    end
    want = plan.pop_front();
    steps_seen++;
    if (step != want.step || index != want.index) begin
      error($sformatf("%s %0d started, %s %0d of root %0d expected", step_name(step), index,
                      step_name(want.step), want.index, want.root));
      return;
    end
    if (step == SETUP && want.root == 0) begin
      anchor = cycle - SETUP_START;
      if (frame_cycle < 0 || cycle <= frame_cycle || cycle > frame_cycle + SETUP_START)
        error($sformatf("set-up of root 0 started %0d cycles after frame_done, at most %0d allowed",
                        cycle - frame_cycle, SETUP_START));
    end
    expected = anchor + want.start + shift;
    if (step == FIT) begin
      shift    = shift + fit_expected(expected) - expected;
      expected = anchor + want.start + shift;
    end
    if (cycle != expected)
      error($sformatf("%s %0d of root %0d started at budget cycle %0d, the budget gives %0d (%0d held)",
                      step_name(step), index, want.root, cycle - anchor, want.start + shift, shift));
    if (int'(root_slot) != want.root)
      error($sformatf("%s of root %0d with root_slot %0d", step_name(step), want.root, root_slot));
    if (step == SETUP)
      check_root_values(want.root);
    if ((step == FIRST) != (sweep_first === 1'b1) && (step == FIRST || step == SWEEP))
      error($sformatf("%s of root %0d with sweep_first %b", step_name(step), want.root, sweep_first));
  endfunction

  function automatic void check_root_values(int root);
    if (u !== root_u[root] || n_cs !== root_n_cs[root] || restricted !== root_restricted[root]
        || preamble_base !== root_preamble_base[root])
      error($sformatf("set-up of root %0d with u %0d, n_cs %0d, restricted %b, preamble_base %0d; slot %0d holds %0d, %0d, %b, %0d",
                      root, u, n_cs, restricted, preamble_base, root, root_u[root], root_n_cs[root],
                      root_restricted[root], root_preamble_base[root]));
  endfunction

  // ===================================================================
  // Checks every cycle
  // ===================================================================

  typedef enum {NONE, IN_SETUP, IN_CORRELATE, IN_TRANSFORM, IN_SWEEP, IN_FIT} running_t;

  running_t running        = NONE;
  int       running_index  = 0;
  longint   setup_end      = -1000;
  longint   correlate_end  = -1000;
  longint   transform_end  = -1000;
  int       refresh_cycles = 0;
  bit       in_occasion    = 1'b0;
  bit       refresh_due    = 1'b0;
  longint   occasion_end   = -1;

  // Steps are taken from the start and done pulses, so the checks below
  // hold from a step's start cycle to its done cycle.
  always @(posedge clk) begin
    if (rst) begin
      running     <= NONE;
      in_occasion <= 1'b0;
      refresh_due <= 1'b0;
    end else begin
      if (!space)
        space_low[cycle] = 1'b1;
      if (frame_done)
        frame_cycle <= cycle;

      // starts
      if (setup_start)     step_started(SETUP, 0);
      if (correlate_start) step_started(CORRELATE, antenna);
      if (transform_start) step_started(TRANSFORM, antenna);
      if (sweep_start)     step_started(sweep_first ? FIRST : SWEEP, iteration);
      if (fit_start)       step_started(FIT, iteration);
      if ($countones({setup_start, correlate_start, transform_start, sweep_start, fit_start}) > 1)
        error("two steps started in one cycle");

      check_cycle();

      // ends
      if (setup_done) begin
        setup_end   <= cycle;
        refresh_due <= 1'b1;
      end
      if (correlate_done)
        correlate_end <= cycle;
      if (transform_done)
        transform_end <= cycle;
      if (setup_start)
        running <= IN_SETUP;
      else if (correlate_start)
        running <= IN_CORRELATE;
      else if (transform_start)
        running <= IN_TRANSFORM;
      else if (sweep_start)
        running <= IN_SWEEP;
      else if (fit_start)
        running <= IN_FIT;
      else if (setup_done || correlate_done || transform_done || sweep_done || fit_done)
        running <= NONE;
      if (setup_start || correlate_start || transform_start || sweep_start || fit_start)
        running_index <= setup_start ? 0 : int'(correlate_start || transform_start ? antenna : iteration);
      if (frame_done)
        in_occasion <= 1'b1;
      if (sweep_done && plan.size() == 0 && in_occasion) begin
        in_occasion  <= 1'b0;
        occasion_end <= cycle;
      end
      if (refresh_due && cancel_enable)
        refresh_cycles <= refresh_cycles + 1;
      if (sweep_start && sweep_first) begin
        if (refresh_cycles < REFRESH_CYCLES)
          error($sformatf("first sweep after %0d cycles of the cancellation clock since the set-up, %0d needed",
                          refresh_cycles, REFRESH_CYCLES));
        refresh_due    <= 1'b0;
        refresh_cycles <= 0;
      end
    end
  end

  function automatic running_t step_now();
    if (setup_start)     return IN_SETUP;
    if (correlate_start) return IN_CORRELATE;
    if (transform_start) return IN_TRANSFORM;
    if (sweep_start)     return IN_SWEEP;
    if (fit_start)       return IN_FIT;
    return running;
  endfunction

  function automatic void check_cycle();
    running_t now = step_now();
    int       a   = int'(antenna);

    // unit clocks on through their steps
    if (now == IN_CORRELATE && correlator_enable !== 1'b1)
      error("correlator clock off during a correlate step");
    if (now == IN_TRANSFORM && transform_enable !== 1'b1)
      error("transform clock off during a transform step");
    if ((now == IN_SWEEP || now == IN_FIT) && cancel_enable !== 1'b1)
      error("cancellation clock off during a sweep or fit");

    // and off once their steps and one drain are over
    if ((now == IN_SWEEP || now == IN_FIT) && cycle > transform_end + DRAIN_CYCLES && transform_enable !== 1'b0)
      error($sformatf("transform clock on during a sweep or fit, %0d cycles after the last transform step",
                      cycle - transform_end));
    if ((now == IN_TRANSFORM || now == IN_SWEEP || now == IN_FIT || now == IN_SETUP)
        && cycle > correlate_end + DRAIN_CYCLES && correlator_enable !== 1'b0)
      error($sformatf("correlator clock on %0d cycles after the last correlate step", cycle - correlate_end));
    if ((now == IN_CORRELATE || now == IN_TRANSFORM) && cycle > setup_end + DRAIN_CYCLES && cancel_enable !== 1'b0)
      error($sformatf("cancellation clock on %0d cycles after the set-up, during a correlate or transform step",
                      cycle - setup_end));

    // port selection
    if (now == IN_CORRELATE && ib_select_correlator !== 4'(1 << a))
      error($sformatf("IB select %b during the correlate step of antenna %0d", ib_select_correlator, a));
    if (now != IN_CORRELATE && ib_select_correlator !== 4'd0)
      error($sformatf("IB select %b outside a correlate step", ib_select_correlator));
    if (now == IN_TRANSFORM && (wb0_select_transform !== 1'b1 || pb_select_transform !== 4'(1 << a)))
      error($sformatf("WB0 select %b and PB select %b during the transform of antenna %0d",
                      wb0_select_transform, pb_select_transform, a));
    if (now != IN_TRANSFORM && (wb0_select_transform !== 1'b0 || pb_select_transform !== 4'd0))
      error($sformatf("WB0 select %b and PB select %b outside a transform step", wb0_select_transform,
                      pb_select_transform));

    // step indices held through a step
    if ((now == IN_CORRELATE || now == IN_TRANSFORM) && running != NONE && now == running && a != running_index)
      error($sformatf("antenna changed to %0d within a step of antenna %0d", a, running_index));
    if ((now == IN_FIT || now == IN_SWEEP) && running == now && int'(iteration) != running_index)
      error($sformatf("iteration changed to %0d within a step of iteration %0d", iteration, running_index));

    // input port and commits
    if (in_occasion || now != NONE) begin
      if (accept !== 1'b0)
        error("accept high while an occasion is processed");
      if (take_allowed !== 1'b0)
        error("commit allowed while an occasion is processed");
      if (cycle > frame_cycle + 1 && busy !== 1'b1)
        error("BUSY low while an occasion is processed");
    end
    if (frame_active && take_allowed !== 1'b0)
      error("commit allowed while a frame is received");
    if (occasion_done && cycle != occasion_end + 1)
      error($sformatf("occasion_done %0d cycles after the last sweep ended", cycle - occasion_end));
  endfunction

  // ===================================================================
  // Stimulus
  // ===================================================================

  task automatic load_roots(int roots, int seed);
    num_roots = 4'(roots);
    for (int slot = 0; slot < 8; slot++) begin
      root_u[slot]             = 10'(1 + (seed * 97 + slot * 131) % 838);
      root_n_cs[slot]          = 10'(2 + (seed * 53 + slot * 29) % 838);
      root_restricted[slot]    = (seed + slot) % 2 == 1;
      root_preamble_base[slot] = 6'((seed * 7 + slot * 11) % 64);
    end
  endtask

  task automatic frame();
    @(negedge clk);
    frame_active = 1'b1;
    repeat (839) @(negedge clk);
    frame_done   = 1'b1;
    frame_active = 1'b0;
    @(negedge clk);
    frame_done = 1'b0;
  endtask

  task automatic wait_occasion_end(longint limit);
    longint start = cycle;
    while ((plan.size() != 0 || in_occasion) && cycle < start + limit)
      @(negedge clk);
    if (plan.size() != 0 || in_occasion)
      error($sformatf("occasion not finished after %0d cycles, %0d steps outstanding", limit, plan.size()));
    repeat (4) @(negedge clk);
    if (busy !== 1'b0)
      error("BUSY high after the last sweep");
    if (accept !== (configured && !commit_waiting))
      error($sformatf("accept %b when idle with configured %b and commit_waiting %b", accept, configured,
                      commit_waiting));
  endtask

  task automatic run_occasion(int roots, int seed);
    int done_before;
    load_roots(roots, seed);
    plan_occasion(roots);
    done_before = occasions_done;
    frame();
    wait_occasion_end(longint'(roots + 1) * ROOT_CYCLES);
    if (occasions_done != done_before + 1)
      error($sformatf("%0d occasion_done pulses for one occasion", occasions_done - done_before));
  endtask

  int occasions_done = 0;

  always @(posedge clk)
    if (!rst && occasion_done)
      occasions_done++;

  task automatic begin_scenario(string name);
    scenario = name;
    errors   = 0;
  endtask

  task automatic end_scenario();
    if (errors == 0) begin
      $display("PASS %s", scenario);
      passed++;
    end else begin
      $display("FAIL %s (%0d errors)", scenario, errors);
      failed++;
    end
  endtask

  // ===================================================================
  // Scenarios
  // ===================================================================

  initial begin
    void'($value$plusargs("transform_cycles=%d", transform_cycles));
    load_roots(1, 0);
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    begin_scenario("port while idle");
    if (accept !== 1'b0 || busy !== 1'b0)
      error($sformatf("accept %b and BUSY %b with no configuration", accept, busy));
    configured = 1'b1;
    repeat (3) @(negedge clk);
    if (accept !== 1'b1 || take_allowed !== 1'b0)
      error($sformatf("accept %b and commit allowed %b when configured and idle", accept, take_allowed));
    commit_waiting = 1'b1;
    repeat (3) @(negedge clk);
    if (accept !== 1'b0)
      error("accept high with a commit waiting outside a frame");
    repeat (3) @(negedge clk);
    if (take_allowed !== 1'b1)
      error("commit not allowed when idle with the port closed");
    commit_waiting = 1'b0;
    repeat (3) @(negedge clk);
    end_scenario();

    begin_scenario("two roots");
    run_occasion(2, 1);
    end_scenario();

    begin_scenario("eight roots");
    run_occasion(8, 2);
    end_scenario();

    // Output held at two iteration boundaries: from the middle of the
    // sweep of iteration 2 until 500 cycles after it ends, and for exactly
    // the cycle in which the fit of iteration 6 would be taken.
    begin_scenario("output held");
    anchor = -1;
    fork
      run_occasion(1, 3);
      begin
        wait (anchor >= 0);
        wait (cycle == anchor + SWEEP_START + 2 * ITERATION_CYCLES + 1000);
        @(negedge clk);
        space = 1'b0;
        repeat (SWEEP_CYCLES - 1000 + 501) @(negedge clk);
        space = 1'b1;
        wait (cycle == anchor + shift + FIT_START + 6 * ITERATION_CYCLES - 1);
        @(negedge clk);
        space = 1'b0;
        @(negedge clk);
        space = 1'b1;
      end
    join
    if (shift != 500 + 1)
      error($sformatf("the output holds delayed the occasion by %0d cycles, %0d expected", shift, 500 + 1));
    end_scenario();

    // Reset in the middle of the transform of antenna 1, then an occasion
    begin_scenario("reset in a transform");
    load_roots(1, 4);
    plan_occasion(1);
    fork
      frame();
      begin
        wait (anchor >= 0);
        wait (cycle == anchor + TRANSFORM_START + ANTENNA_CYCLES + 900);
        @(negedge clk);
        rst        = 1'b1;
        configured = 1'b0;
        repeat (3) @(negedge clk);
        rst = 1'b0;
      end
    join
    wait (rst == 1'b0);
    repeat (ROOT_CYCLES) begin
      @(negedge clk);
      if ({setup_start, correlate_start, transform_start, sweep_start, fit_start} != 0)
        error("a step started after the reset with no frame");
      if ({correlator_enable, transform_enable, cancel_enable} != 0)
        error($sformatf("unit clocks %b on after the reset with no frame",
                        {correlator_enable, transform_enable, cancel_enable}));
      if (accept !== 1'b0 || busy !== 1'b0)
        error($sformatf("accept %b and BUSY %b after the reset with no configuration", accept, busy));
    end
    configured = 1'b1;
    repeat (3) @(negedge clk);
    run_occasion(1, 5);
    end_scenario();

    $display("sequencer: %0d steps and %0d occasions checked, %0d cycles", steps_seen, occasions_done, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin : watchdog
    #(20000000.0);
    $display("ERROR watchdog: not finished after %0d cycles", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
