// =====================================================================
// prd_sequencer.sv   Occasion, root, antenna and iteration control
// =====================================================================

module prd_sequencer (
  input  logic             clk,
  input  logic             rst,

  // Input and configuration
  input  logic             frame_done,
  input  logic             frame_active,
  input  logic             port_open,
  input  logic             configured,
  input  logic             commit_waiting,
  input  logic [3:0]       num_roots,
  input  logic [7:0][9:0]  root_u,
  input  logic [7:0][9:0]  root_n_cs,
  input  logic [7:0]       root_restricted,
  input  logic [7:0][5:0]  root_preamble_base,
  output logic             accept,
  output logic             take_allowed,
  output logic             busy,
  output logic             occasion_done,

  // Units
  output logic             setup_start,
  input  logic             setup_done,
  output logic             correlate_start,
  input  logic             correlate_done,
  output logic             transform_start,
  input  logic             transform_done,
  output logic             sweep_start,
  output logic             sweep_first,
  input  logic             sweep_done,
  output logic             fit_start,
  input  logic             fit_done,
  input  logic             space,
  output logic [1:0]       antenna,
  output logic [2:0]       iteration,
  output logic [2:0]       root_slot,
  output logic [9:0]       u,
  output logic [9:0]       n_cs,
  output logic             restricted,
  output logic [5:0]       preamble_base,

  // SRAM port selection and clock gate windows
  output logic [3:0]       ib_select_correlator,
  output logic             wb0_select_transform,
  output logic [3:0]       pb_select_transform,
  output logic             correlator_enable,
  output logic             transform_enable,
  output logic             cancel_enable
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    CORRELATE,
    TRANSFORM,
    SWEEP,
    SPACE,
    FIT
  } step_t;

  // Cycles a unit keeps its clock after its step has ended, so that its
  // done pulse and last requests clear before the gate closes.
  localparam logic [2:0] TAIL = 3'd4;

  step_t      state;
  step_t      state_next;
  logic [1:0] antenna_next;
  logic [2:0] iteration_next;
  logic [2:0] root_next;
  logic       last_root;
  logic       ending;

  assign last_root = ({1'b0, root_slot} + 4'd1) >= num_roots;

  // -------------------------------------------------------------------
  // Step order
  // -------------------------------------------------------------------

  always_comb begin
    state_next     = state;
    antenna_next   = antenna;
    iteration_next = iteration;
    root_next      = root_slot;
    ending         = 1'b0;
    case (state)
      IDLE: begin
        if (frame_done) begin
          state_next = SETUP;
          root_next  = 3'd0;
        end
      end
      SETUP: begin
        if (setup_done) begin
          state_next   = CORRELATE;
          antenna_next = 2'd0;
        end
      end
      CORRELATE: begin
        if (correlate_done) begin
          state_next = TRANSFORM;
        end
      end
      TRANSFORM: begin
        if (transform_done) begin
          if (antenna == 2'd3) begin
            state_next = SWEEP;
          end else begin
            state_next   = CORRELATE;
            antenna_next = antenna + 2'd1;
          end
        end
      end
      SWEEP: begin
        if (sweep_done) begin
          if (sweep_first) begin
            state_next     = SPACE;
            iteration_next = 3'd0;
          end else if (iteration != 3'd7) begin
            state_next     = SPACE;
            iteration_next = iteration + 3'd1;
          end else if (!last_root) begin
            state_next     = SETUP;
            iteration_next = 3'd0;
            root_next      = root_slot + 3'd1;
          end else begin
            state_next     = IDLE;
            iteration_next = 3'd0;
            ending         = 1'b1;
          end
        end
      end
      SPACE: begin
        if (space) begin
          state_next = FIT;
        end
      end
      FIT: begin
        if (fit_done) begin
          state_next = SWEEP;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      antenna       <= 2'd0;
      iteration     <= 3'd0;
      root_slot     <= 3'd0;
      sweep_first   <= 1'b0;
      occasion_done <= 1'b0;
    end else begin
      state         <= state_next;
      antenna       <= antenna_next;
      iteration     <= iteration_next;
      root_slot     <= root_next;
      occasion_done <= ending;
      if (state_next == SWEEP && state == TRANSFORM) begin
        sweep_first <= 1'b1;
      end else if (state_next == SWEEP && state == FIT) begin
        sweep_first <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------
  // Start pulses
  // -------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_start     <= 1'b0;
      correlate_start <= 1'b0;
      transform_start <= 1'b0;
      sweep_start     <= 1'b0;
      fit_start       <= 1'b0;
    end else begin
      setup_start     <= (state_next == SETUP) && (state != SETUP);
      correlate_start <= (state_next == CORRELATE) && (state != CORRELATE);
      transform_start <= (state_next == TRANSFORM) && (state != TRANSFORM);
      sweep_start     <= (state_next == SWEEP) && (state != SWEEP);
      fit_start       <= (state_next == FIT) && (state != FIT);
    end
  end

  // -------------------------------------------------------------------
  // Root configuration
  // -------------------------------------------------------------------

  // Loaded as a root starts, and held through it.
  always_ff @(posedge clk) begin
    if (rst) begin
      u             <= 10'd0;
      n_cs          <= 10'd0;
      restricted    <= 1'b0;
      preamble_base <= 6'd0;
    end else if ((state_next == SETUP) && (state != SETUP)) begin
      u             <= root_u[root_next];
      n_cs          <= root_n_cs[root_next];
      restricted    <= root_restricted[root_next];
      preamble_base <= root_preamble_base[root_next];
    end
  end

  // -------------------------------------------------------------------
  // Input port and commits
  // -------------------------------------------------------------------

  // A commit waiting outside a frame closes the port. One that arrives
  // during a frame waits for it, because the frame cannot end with the
  // port closed.
  always_ff @(posedge clk) begin
    if (rst) begin
      accept <= 1'b0;
    end else begin
      accept <= (state_next == IDLE) && configured && !(commit_waiting && !frame_active);
    end
  end

  assign take_allowed = (state == IDLE) && !frame_active && !port_open;

  // BUSY crosses to the bus clock, so it comes straight from a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= (state_next != IDLE);
    end
  end

  // -------------------------------------------------------------------
  // SRAM port selection
  // -------------------------------------------------------------------

  logic [3:0] antenna_select;

  always_comb begin
    antenna_select = 4'd0;
    antenna_select[antenna_next] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ib_select_correlator <= 4'd0;
      wb0_select_transform <= 1'b0;
      pb_select_transform  <= 4'd0;
    end else begin
      ib_select_correlator <= (state_next == CORRELATE) ? antenna_select : 4'd0;
      wb0_select_transform <= (state_next == TRANSFORM);
      pb_select_transform  <= (state_next == TRANSFORM) ? antenna_select : 4'd0;
    end
  end

  // -------------------------------------------------------------------
  // Clock gate windows
  // -------------------------------------------------------------------

  logic [2:0] correlator_tail;
  logic [2:0] transform_tail;
  logic [2:0] cancel_tail;
  logic       cancel_step;
  logic       cancel_refresh;

  // The cancellation unit derives some registers from the root values
  // without a start pulse. Its clock runs for a few cycles once those
  // values are final at the end of the set-up, and the derived registers
  // then hold through the correlations and transforms.
  assign cancel_refresh = (state == SETUP) && setup_done;
  assign cancel_step    = (state_next == SWEEP) || (state_next == SPACE) || (state_next == FIT) || cancel_refresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      correlator_tail <= 3'd0;
      transform_tail  <= 3'd0;
      cancel_tail     <= 3'd0;
    end else begin
      if (state_next == CORRELATE) begin
        correlator_tail <= TAIL;
      end else if (correlator_tail != 3'd0) begin
        correlator_tail <= correlator_tail - 3'd1;
      end
      if (state_next == TRANSFORM) begin
        transform_tail <= TAIL;
      end else if (transform_tail != 3'd0) begin
        transform_tail <= transform_tail - 3'd1;
      end
      if (cancel_step) begin
        cancel_tail <= TAIL;
      end else if (cancel_tail != 3'd0) begin
        cancel_tail <= cancel_tail - 3'd1;
      end
    end
  end

  assign correlator_enable = (correlator_tail != 3'd0);
  assign transform_enable  = (transform_tail != 3'd0);
  assign cancel_enable     = (cancel_tail != 3'd0);

endmodule
