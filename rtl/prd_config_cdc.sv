// =====================================================================
// prd_config_cdc.sv   Commit handshake, core configuration, counters
// =====================================================================

module prd_config_cdc (
  input  logic             clk,
  input  logic             rst,

  // Commit from the bus side
  input  logic             commit_request,
  input  logic [287:0]     held_config,
  output logic             commit_acknowledge,
  input  logic             take_allowed,
  output logic             commit_waiting,
  output logic             configured,

  // Core configuration
  output logic [3:0]       num_roots,
  output logic [3:0]       slide_len,
  output logic [7:0]       config_tag,
  output logic [11:0]      k_a,
  output logic [11:0]      k_b,
  output logic [11:0]      k_c,
  output logic [11:0]      k_d,
  output logic [7:0]       k_e,
  output logic [7:0][9:0]  root_u,
  output logic [7:0]       root_restricted,
  output logic [7:0][9:0]  root_n_cs,
  output logic [7:0][5:0]  root_preamble_base,

  // Status counters to the bus side
  input  logic             occasion_done,
  input  logic             frame_error,
  input  logic             status_request,
  output logic             status_acknowledge,
  output logic [15:0]      status_occasions,
  output logic [15:0]      status_frame_errors
);

  // -------------------------------------------------------------------
  // Commit handshake
  // -------------------------------------------------------------------

  logic         request_synced;
  logic         take;
  logic [287:0] core_config;

  prd_sync u_request_sync (
    .clk (clk),
    .d   (commit_request),
    .q   (request_synced)
  );

  // The held copy is stable from before the request rises until the
  // acknowledge has been seen, so it is sampled here without a
  // synchronizer.
  assign take           = request_synced && !commit_acknowledge && take_allowed;
  assign commit_waiting = request_synced && !commit_acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_acknowledge <= 1'b0;
      configured         <= 1'b0;
      core_config        <= '0;
    end else if (take) begin
      commit_acknowledge <= 1'b1;
      configured         <= 1'b1;
      core_config        <= held_config;
    end else if (!request_synced) begin
      commit_acknowledge <= 1'b0;
    end
  end

  // -------------------------------------------------------------------
  // Configuration fields
  // -------------------------------------------------------------------

  localparam int ROOT_BASE = 72;
  localparam int ROOT_BITS = 27;

  assign num_roots  = core_config[3:0];
  assign slide_len  = core_config[7:4];
  assign config_tag = core_config[15:8];
  assign k_a        = core_config[27:16];
  assign k_b        = core_config[39:28];
  assign k_c        = core_config[51:40];
  assign k_d        = core_config[63:52];
  assign k_e        = core_config[71:64];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      root_u[r]             = core_config[ROOT_BASE + ROOT_BITS*r +: 10];
      root_restricted[r]    = core_config[ROOT_BASE + ROOT_BITS*r + 10];
      root_n_cs[r]          = core_config[ROOT_BASE + ROOT_BITS*r + 11 +: 10];
      root_preamble_base[r] = core_config[ROOT_BASE + ROOT_BITS*r + 21 +: 6];
    end
  end

  // -------------------------------------------------------------------
  // Status counters
  // -------------------------------------------------------------------

  logic [15:0] occasions;
  logic [15:0] frame_errors;
  logic        status_synced;
  logic        status_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      occasions    <= 16'd0;
      frame_errors <= 16'd0;
    end else begin
      if (occasion_done) begin
        occasions <= occasions + 16'd1;
      end
      if (frame_error) begin
        frame_errors <= frame_errors + 16'd1;
      end
    end
  end

  prd_sync u_status_sync (
    .clk (clk),
    .d   (status_request),
    .q   (status_synced)
  );

  assign status_take = status_synced && !status_acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_acknowledge <= 1'b0;
    end else if (status_take) begin
      status_acknowledge <= 1'b1;
    end else if (!status_synced) begin
      status_acknowledge <= 1'b0;
    end
  end

  // The copy for the bus side has no reset and holds during a core
  // reset, so it never changes while the bus side may be sampling it.
  always_ff @(posedge clk) begin
    if (status_take && !rst) begin
      status_occasions    <= occasions;
      status_frame_errors <= frame_errors;
    end
  end

endmodule
