// =====================================================================
// prd_cancel.sv   Cancellation unit: sweeps, fit, decision, record
// =====================================================================

module prd_cancel #(
  parameter int CANCEL_LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  sweep_start,
  input  logic                  sweep_first,
  output logic                  sweep_done,
  input  logic                  fit_start,
  input  logic [2:0]            iteration,
  output logic                  fit_done,
  output logic                  record_valid,
  output logic [191:0]          record,
  input  logic [12:0]           alias_q16,
  input  logic [8:0]            alias_bins,
  input  logic [16:0]           window_q,
  input  logic [10:0]           window_bins,
  input  logic [6:0]            num_windows,
  input  logic [16:0]           group_step,
  input  logic [16:0]           wrap_step,
  input  logic [5:0]            group_last,
  input  logic [5:0]            last_index,
  input  logic [1:0][5:0]       first_preamble,
  input  logic [1:0][5:0]       first_index,
  input  logic [1:0][15:0]      first_start,
  input  logic                  restricted,
  input  logic [3:0]            slide_len,
  input  logic [11:0]           k_a,
  input  logic [11:0]           k_b,
  input  logic [11:0]           k_c,
  input  logic [11:0]           k_d,
  input  logic [7:0]            k_e,
  input  logic [2:0]            root_slot,
  input  logic [5:0]            preamble_base,
  input  logic [7:0]            config_tag,
  output logic [3:0]            pb_req,
  output logic [3:0]            pb_we,
  output logic [3:0][7:0]       pb_addr,
  output logic [3:0][127:0]     pb_wdata,
  input  logic [3:0][127:0]     pb_rdata
);

  // -------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------
  // With two lanes each lane serves two antennas, bin by bin: antenna
  // 2l in even items and 2l + 1 in odd items. Lane l then owns profile
  // banks 2l and 2l + 1, and with four lanes lane l owns bank l.

  localparam int ANTENNAS      = 4 / CANCEL_LANES;
  localparam int ITEMS         = 1024 * ANTENNAS;
  localparam int TOKEN_DEPTH   = 10;
  localparam int SWEEP_LAST    = ITEMS + 14;
  localparam int FINISH_AT     = ITEMS + 12;
  localparam logic [7:0] FIT_LAST = 8'd111;

  // -------------------------------------------------------------------
  // Root values
  // -------------------------------------------------------------------
  // The root's values and configuration are static while the root runs
  // and reach deep logic, so they are taken into local registers first.
  // They need one clock cycle of the unit, with the values stable,
  // before the first sweep_start.

  logic [12:0]      alias_q16_held;
  logic [8:0]       alias_bins_held;
  logic [16:0]      window_q_held;
  logic [10:0]      window_bins_held;
  logic [6:0]       num_windows_held;
  logic [16:0]      group_step_held;
  logic [16:0]      wrap_step_held;
  logic [5:0]       group_last_held;
  logic [5:0]       last_index_held;
  logic [1:0][5:0]  first_preamble_held;
  logic [1:0][5:0]  first_index_held;
  logic [1:0][15:0] first_start_held;
  logic             restricted_held;
  logic [3:0]       slide_len_held;

  always_ff @(posedge clk) begin
    alias_q16_held      <= alias_q16;
    alias_bins_held     <= alias_bins;
    window_q_held       <= window_q;
    window_bins_held    <= window_bins;
    num_windows_held    <= num_windows;
    group_step_held     <= group_step;
    wrap_step_held      <= wrap_step;
    group_last_held     <= group_last;
    last_index_held     <= last_index;
    first_preamble_held <= first_preamble;
    first_index_held    <= first_index;
    first_start_held    <= first_start;
    restricted_held     <= restricted;
    slide_len_held      <= slide_len;
  end

  // -------------------------------------------------------------------
  // Sweep control
  // -------------------------------------------------------------------

  logic        sweep_running;
  logic        sweep_is_first;
  logic [11:0] sweep_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_running <= 1'b0;
      sweep_count   <= 12'd0;
    end else if (sweep_start) begin
      sweep_running <= 1'b1;
      sweep_count   <= 12'd0;
    end else if (sweep_running) begin
      sweep_count <= sweep_count + 12'd1;
      if (sweep_count == 12'(SWEEP_LAST)) begin
        sweep_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_is_first <= sweep_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= sweep_running && (sweep_count == 12'(SWEEP_LAST));
    end
  end

  // -------------------------------------------------------------------
  // Items
  // -------------------------------------------------------------------
  // Item k is issued at sweep count k, and token d describes the item
  // issued d cycles earlier. The lanes take the sample slot from token
  // 4, a write is requested from token 6 so that it reaches the port
  // with the residual of slot 3, and token 10 marks the combined power.

  logic       sweep_issue;
  logic [9:0] sweep_bin;
  logic       sweep_phase;
  logic       fit_issue;
  logic [9:0] fit_bin;
  logic       fit_phase;
  logic       fit_read;
  logic [9:0] issue_bin;
  logic       issue_phase;
  logic       issue_read;

  assign sweep_issue = sweep_running && (sweep_count < 12'(ITEMS));

  if (ANTENNAS == 2) begin : g_issue_two
    assign sweep_bin   = sweep_count[10:1];
    assign sweep_phase = sweep_count[0];
  end else begin : g_issue_one
    assign sweep_bin   = sweep_count[9:0];
    assign sweep_phase = 1'b0;
  end

  // Between sweeps the fit issues its own items, without subtraction.
  always_comb begin
    if (sweep_running) begin
      issue_bin   = sweep_bin;
      issue_phase = sweep_phase;
      issue_read  = sweep_issue && (sweep_bin[1:0] == 2'd0) && !sweep_phase;
    end else begin
      issue_bin   = fit_bin;
      issue_phase = fit_phase;
      issue_read  = fit_issue && fit_read;
    end
  end

  logic       token_valid [1:TOKEN_DEPTH];
  logic [1:0] token_slot  [1:TOKEN_DEPTH];
  logic       token_phase [1:TOKEN_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 1; d <= TOKEN_DEPTH; d++) begin
        token_valid[d] <= 1'b0;
      end
    end else begin
      token_valid[1] <= sweep_issue;
      for (int d = 2; d <= TOKEN_DEPTH; d++) begin
        token_valid[d] <= token_valid[d - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    token_slot[1]  <= issue_bin[1:0];
    token_phase[1] <= issue_phase;
    for (int d = 2; d <= TOKEN_DEPTH; d++) begin
      token_slot[d]  <= token_slot[d - 1];
      token_phase[d] <= token_phase[d - 1];
    end
  end

  // -------------------------------------------------------------------
  // Fit control
  // -------------------------------------------------------------------
  // Between fits the step rests at 255, beyond every scheduled action.
  logic       fit_running;
  logic [7:0] fit_step;
  logic [2:0] fit_iteration;

  assign fit_running = (fit_step != 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_step <= 8'd255;
    end else if (fit_start) begin
      fit_step <= 8'd0;
    end else if (fit_step == FIT_LAST) begin
      fit_step <= 8'd255;
    end else if (fit_running) begin
      fit_step <= fit_step + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fit_start) begin
      fit_iteration <= iteration;
    end
  end

  // -------------------------------------------------------------------
  // Fit
  // -------------------------------------------------------------------

  // Statistics of the last sweep
  logic [9:0]                     peak;
  logic [26:0]                    peak_value;
  logic                           peak_labelled;
  logic [5:0]                     peak_preamble;
  logic [1:0]                     peak_offset;
  logic [15:0]                    peak_start;
  logic [26:0]                    mean;
  logic [30:0]                    slide_max;
  logic [6:0]                     run_count;
  logic [31:0]                    run_head_sum;
  logic [5:0]                     run_head_preamble;
  logic                           rotate;
  logic [26:0]                    max_value;

  // Fit to lanes, tables and divider
  logic [7:0]                     fit_kernel_index;
  logic signed [15:0]             kernel_real [2];
  logic signed [15:0]             kernel_imag [2];
  logic signed [16:0]             kernel_sum [2];
  logic                           fit_divide_start;
  logic [32:0]                    fit_dividend;
  logic [30:0]                    fit_divisor;
  logic [3:0]                     quotient;
  logic [CANCEL_LANES-1:0][31:0]  lane_samples;
  logic [CANCEL_LANES-1:0][31:0]  lane_products;
  logic [26:0]                    combined_power;
  logic                           operand_a_load;
  logic [31:0]                    operand_a;
  logic                           operand_b_load;
  logic [31:0]                    operand_b;
  logic [26:0]                    power_minus;
  logic [26:0]                    power_plus;
  logic [26:0]                    power_left;
  logic [26:0]                    power_right;
  logic [13:0]                    delay;
  logic [2:0][9:0]                component_bins;
  logic [2:0][3:0]                component_offsets;
  logic [3:0][2:0][31:0]          gains;

  prd_fit #(
    .CANCEL_LANES (CANCEL_LANES)
  ) u_fit (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .step              (fit_step),
    .peak              (peak),
    .peak_value        (peak_value),
    .centre            (peak_offset),
    .alias_q16         (alias_q16_held),
    .alias_bins        (alias_bins_held),
    .issue_valid       (fit_issue),
    .issue_bin         (fit_bin),
    .issue_phase       (fit_phase),
    .issue_read        (fit_read),
    .lane_samples      (lane_samples),
    .combined_power    (combined_power),
    .operand_a_load    (operand_a_load),
    .operand_a         (operand_a),
    .operand_b_load    (operand_b_load),
    .operand_b         (operand_b),
    .product           (lane_products[0]),
    .kernel_index      (fit_kernel_index),
    .divide_start      (fit_divide_start),
    .divide_dividend   (fit_dividend),
    .divide_divisor    (fit_divisor),
    .divide_quotient   (quotient),
    .power_minus       (power_minus),
    .power_plus        (power_plus),
    .power_left        (power_left),
    .power_right       (power_right),
    .delay             (delay),
    .component_bins    (component_bins),
    .component_offsets (component_offsets),
    .gains             (gains)
  );

  // -------------------------------------------------------------------
  // Decision
  // -------------------------------------------------------------------

  logic        detected;
  logic        step_1;
  logic        step_d;
  logic        step_e;
  logic        in_window;
  logic [5:0]  preamble_index;
  logic [15:0] timing_advance;
  logic [22:0] metric;

  prd_decision #(
    .RECORD_STEP (FIT_LAST)
  ) u_decision (
    .clk               (clk),
    .step              (fit_step),
    .peak_value        (peak_value),
    .peak_labelled     (peak_labelled),
    .peak_preamble     (peak_preamble),
    .peak_start        (peak_start),
    .mean              (mean),
    .slide_max         (slide_max),
    .max_value         (max_value),
    .run_count         (run_count),
    .run_head_sum      (run_head_sum),
    .run_head_preamble (run_head_preamble),
    .rotate            (rotate),
    .power_minus       (power_minus),
    .power_plus        (power_plus),
    .power_left        (power_left),
    .power_right       (power_right),
    .delay             (delay),
    .restricted        (restricted_held),
    .window_bins       (window_bins_held),
    .k_a               (k_a),
    .k_b               (k_b),
    .k_c               (k_c),
    .k_d               (k_d),
    .k_e               (k_e),
    .preamble_base     (preamble_base),
    .detected          (detected),
    .step_1            (step_1),
    .step_d            (step_d),
    .step_e            (step_e),
    .in_window         (in_window),
    .preamble_index    (preamble_index),
    .timing_advance    (timing_advance),
    .metric            (metric)
  );

  // -------------------------------------------------------------------
  // Divider
  // -------------------------------------------------------------------

  prd_divider u_divider (
    .clk            (clk),
    .rst            (rst),
    .start          (fit_divide_start),
    .dividend       (fit_dividend),
    .divisor        (fit_divisor),
    .quotient       (quotient)
  );

  // -------------------------------------------------------------------
  // Template select
  // -------------------------------------------------------------------
  // The component of a bin is the nearest active one within four bins,
  // ties in the order 0, -1, +1. Its kernel index is 16 d - f + 72,
  // which is 16 (d + 4) + 16 - (f + 8). The choice is made in the issue
  // cycle, so the table lookup and the kernel sum get a cycle each.

  logic [2:0]       component_active;
  logic [2:0][9:0]  component_distance;
  logic [2:0]       component_near;
  logic [2:0][2:0]  component_size;
  logic [2:0]       chosen;
  logic [1:0]       chosen_index;
  logic [2:0]       chosen_size;
  logic [7:0]       template_index;

  assign component_active[0] = sweep_issue && !sweep_is_first && restricted_held;
  assign component_active[1] = sweep_issue && !sweep_is_first;
  assign component_active[2] = sweep_issue && !sweep_is_first && restricted_held;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      component_distance[c] = sweep_bin - component_bins[c] + 10'd4;
      component_near[c]     = component_active[c] && (component_distance[c] <= 10'd8);
      if (component_distance[c][3:0] >= 4'd4) begin
        component_size[c] = 3'(component_distance[c][3:0] - 4'd4);
      end else begin
        component_size[c] = 3'(4'd4 - component_distance[c][3:0]);
      end
    end
  end

  always_comb begin
    chosen       = 3'b000;
    chosen_index = 2'd1;
    chosen_size  = 3'd5;
    if (component_near[1]) begin
      chosen       = 3'b010;
      chosen_index = 2'd1;
      chosen_size  = component_size[1];
    end
    if (component_near[0] && (component_size[0] < chosen_size)) begin
      chosen       = 3'b001;
      chosen_index = 2'd0;
      chosen_size  = component_size[0];
    end
    if (component_near[2] && (component_size[2] < chosen_size)) begin
      chosen       = 3'b100;
      chosen_index = 2'd2;
      chosen_size  = component_size[2];
    end
  end

  assign template_index = {component_distance[chosen_index][3:0], 4'd0} + 8'd16 - 8'(component_offsets[chosen_index]);

  // The kernel index register also serves the fit between sweeps.
  logic [2:0] select_component;
  logic       select_phase;
  logic [7:0] kernel_index;
  logic [2:0] template_component;
  logic       template_phase;

  always_ff @(posedge clk) begin
    select_component   <= chosen;
    select_phase       <= issue_phase;
    kernel_index       <= sweep_running ? template_index : fit_kernel_index;
    template_component <= select_component;
    template_phase     <= select_phase;
  end

  // -------------------------------------------------------------------
  // Kernel tables
  // -------------------------------------------------------------------
  // One table a pair of profile banks, next to the lanes it feeds. The
  // fit's reciprocal operand enters the second register of the first
  // pair, which also forms the sum kr + ki for the lane multipliers.

  for (genvar t = 0; t < 2; t++) begin : g_kernel
    logic signed [15:0] table_real;
    logic signed [15:0] table_imag;
    logic signed [15:0] looked_real;
    logic signed [15:0] looked_imag;
    logic signed [15:0] next_real;
    logic signed [15:0] next_imag;

    prd_kernel_rom u_kernel_rom (
      .index     (kernel_index),
      .real_part (table_real),
      .imag_part (table_imag)
    );

    always_ff @(posedge clk) begin
      looked_real <= table_real;
      looked_imag <= table_imag;
    end

    if (t == 0) begin : g_operand
      assign next_real = operand_b_load ? operand_b[15:0] : looked_real;
      assign next_imag = operand_b_load ? operand_b[31:16] : looked_imag;
    end else begin : g_table
      assign next_real = looked_real;
      assign next_imag = looked_imag;
    end

    always_ff @(posedge clk) begin
      kernel_real[t] <= next_real;
      kernel_imag[t] <= next_imag;
      kernel_sum[t]  <= 17'(next_real) + 17'(next_imag);
    end
  end

  // -------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------

  logic [CANCEL_LANES-1:0][24:0] lane_power;

  for (genvar l = 0; l < CANCEL_LANES; l++) begin : g_lane
    localparam int FIRST = l * ANTENNAS;

    prd_cancel_lane #(
      .ANTENNAS (ANTENNAS)
    ) u_lane (
      .clk                (clk),
      .template_phase     (template_phase),
      .template_component (template_component),
      .gains              (gains[FIRST +: ANTENNAS]),
      .operand_load       ((l == 0) && operand_a_load),
      .operand            (operand_a),
      .kernel_real        (kernel_real[FIRST / 2]),
      .kernel_imag        (kernel_imag[FIRST / 2]),
      .kernel_sum         (kernel_sum[FIRST / 2]),
      .sample_slot        (token_slot[4]),
      .sample_phase       (token_phase[4]),
      .rdata              (pb_rdata[FIRST +: ANTENNAS]),
      .wdata              (pb_wdata[FIRST +: ANTENNAS]),
      .sample             (lane_samples[l]),
      .product            (lane_products[l]),
      .power              (lane_power[l])
    );
  end

  // -------------------------------------------------------------------
  // Combined power
  // -------------------------------------------------------------------
  // Each bank pair gives one sum: two lanes in the same cycle, or one
  // lane over two cycles.

  logic [25:0] pair_power [2];
  logic        combined_valid;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    if (ANTENNAS == 2) begin : g_serial
      logic [24:0] first_power;

      always_ff @(posedge clk) begin
        first_power   <= lane_power[p];
        pair_power[p] <= 26'(first_power) + 26'(lane_power[p]);
      end
    end else begin : g_parallel
      always_ff @(posedge clk) begin
        pair_power[p] <= 26'(lane_power[2 * p]) + 26'(lane_power[2 * p + 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    combined_power <= 27'(pair_power[0]) + 27'(pair_power[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      combined_valid <= 1'b0;
    end else begin
      combined_valid <= sweep_running && token_valid[10] && ((ANTENNAS == 1) || token_phase[10]);
    end
  end

  // -------------------------------------------------------------------
  // Peak search
  // -------------------------------------------------------------------
  // The statistics clear a cycle after sweep_start, from a local copy,
  // so the start pulse does not fan out to them directly.
  logic finish;
  logic statistics_clear;

  assign finish = sweep_running && (sweep_count == 12'(FINISH_AT));

  always_ff @(posedge clk) begin
    statistics_clear <= sweep_start;
  end

  prd_peak_search u_peak_search (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (statistics_clear),
    .power_valid       (combined_valid),
    .power             (combined_power),
    .finish            (finish),
    .slide_len         (slide_len_held),
    .restricted        (restricted_held),
    .window_q          (window_q_held),
    .group_step        (group_step_held),
    .wrap_step         (wrap_step_held),
    .group_last        (group_last_held),
    .last_index        (last_index_held),
    .num_windows       (num_windows_held),
    .first_preamble    (first_preamble_held),
    .first_index       (first_index_held),
    .first_start       (first_start_held),
    .rotate            (rotate),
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

  always_ff @(posedge clk) begin
    if (sweep_running && sweep_is_first && (sweep_count == 12'(SWEEP_LAST))) begin
      max_value <= peak_value;
    end
  end

  // -------------------------------------------------------------------
  // Profile ports
  // -------------------------------------------------------------------
  // A sweep reads word w of every bank with the first item of the word
  // and writes it back in the cycle that the residual of slot 3 is
  // ready. The requests are registered, so reads reach the ports at
  // sweep counts 1 mod 4 and writes at 2 mod 4. With two lanes reads
  // come at 1 mod 8 and writes at 5 mod 8 for even banks and 6 mod 8
  // for odd banks, so no port sees a read and a write in one cycle. The
  // first sweep writes nothing back.

  logic [3:0]  sweep_write;
  logic [11:0] write_item;
  logic [9:0]  write_bin;
  logic [3:0]  request_next;

  assign write_item = sweep_count - 12'd6;

  if (ANTENNAS == 2) begin : g_write_two
    assign write_bin = write_item[10:1];
  end else begin : g_write_one
    assign write_bin = write_item[9:0];
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sweep_write[b] = sweep_running && !sweep_is_first && token_valid[6] && (token_slot[6] == 2'd3) &&
                       ((ANTENNAS == 1) || (token_phase[6] == 1'(b % 2)));
    end
  end

  assign request_next = {4{issue_read}} | sweep_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      pb_req <= 4'd0;
    end else begin
      pb_req <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      pb_we[b] <= sweep_write[b];
      if (sweep_write[b]) begin
        pb_addr[b] <= write_bin[9:2];
      end else begin
        pb_addr[b] <= issue_bin[9:2];
      end
    end
  end

  // -------------------------------------------------------------------
  // Record
  // -------------------------------------------------------------------

  logic [63:0]      beat_0;
  logic [63:0]      beat_1;
  logic [63:0]      beat_2;
  logic [1:0]       record_centre;
  logic [3:0][31:0] record_gains;

  // The record carries the gains of the component that holds the peak.
  // The peak's offset is kept from the fit's start, because the next
  // sweep may clear it before the record is taken.
  always_ff @(posedge clk) begin
    if (fit_start) begin
      record_centre <= peak_offset;
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      case (record_centre)
        2'b01:   record_gains[a] = gains[a][2];
        2'b11:   record_gains[a] = gains[a][0];
        default: record_gains[a] = gains[a][1];
      endcase
    end
  end

  assign beat_0 = {detected, step_1, step_d, step_e, in_window, root_slot, fit_iteration,
                   preamble_index, config_tag, timing_advance, metric};
  assign beat_1 = {record_gains[1], record_gains[0]};
  assign beat_2 = {record_gains[3], record_gains[2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_done <= 1'b0;
    end else begin
      fit_done <= (fit_step == FIT_LAST);
    end
  end

  // Every field comes from a register that holds until the next fit
  // starts, so the record needs no register of its own.
  assign record = {beat_2, beat_1, beat_0};

  assign record_valid = fit_done;

endmodule
