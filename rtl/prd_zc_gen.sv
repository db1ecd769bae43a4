// =====================================================================
// prd_zc_gen.sv   Interleaved Zadoff-Chu phase and table lookup
// =====================================================================

module prd_zc_gen (
  input  logic               clk,
  input  logic               start,
  input  logic [9:0]         inv,
  input  logic [39:0]        phase_init,
  input  logic [39:0]        delta_init,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  localparam logic [9:0] ROOT_LENGTH = 10'd839;

  // -------------------------------------------------------------------
  // Recurrence ring
  // -------------------------------------------------------------------
  // Entry 0 is the head. The ring holds m = 0, 2, 1, 3, the order in
  // which slots 0 to 3 of a work-bank word need them, and the head steps
  // its recurrence once as it moves to the tail. The ring turns every
  // cycle, so point n leaves the head n + 1 cycles after start.

  logic [9:0]  phase_ring [4];
  logic [9:0]  delta_ring [4];
  logic [10:0] phase_sum;
  logic [10:0] delta_sum;
  logic [9:0]  phase_next;
  logic [9:0]  delta_next;

  assign phase_sum  = {1'b0, phase_ring[0]} + {1'b0, delta_ring[0]};
  assign delta_sum  = {1'b0, delta_ring[0]} + {1'b0, inv};
  assign phase_next = (phase_sum >= {1'b0, ROOT_LENGTH}) ? 10'(phase_sum - {1'b0, ROOT_LENGTH}) : phase_sum[9:0];
  assign delta_next = (delta_sum >= {1'b0, ROOT_LENGTH}) ? 10'(delta_sum - {1'b0, ROOT_LENGTH}) : delta_sum[9:0];

  always_ff @(posedge clk) begin
    if (start) begin
      phase_ring[0] <= phase_init[9:0];
      phase_ring[1] <= phase_init[29:20];
      phase_ring[2] <= phase_init[19:10];
      phase_ring[3] <= phase_init[39:30];
      delta_ring[0] <= delta_init[9:0];
      delta_ring[1] <= delta_init[29:20];
      delta_ring[2] <= delta_init[19:10];
      delta_ring[3] <= delta_init[39:30];
    end else begin
      phase_ring[0] <= phase_ring[1];
      phase_ring[1] <= phase_ring[2];
      phase_ring[2] <= phase_ring[3];
      phase_ring[3] <= phase_next;
      delta_ring[0] <= delta_ring[1];
      delta_ring[1] <= delta_ring[2];
      delta_ring[2] <= delta_ring[3];
      delta_ring[3] <= delta_next;
    end
  end

  // -------------------------------------------------------------------
  // Table fold
  // -------------------------------------------------------------------

  logic [8:0] table_index;
  logic       negate;

  always_ff @(posedge clk) begin
    if (phase_ring[0] < 10'd420) begin
      table_index <= phase_ring[0][8:0];
      negate      <= 1'b0;
    end else begin
      table_index <= 9'(ROOT_LENGTH - phase_ring[0]);
      negate      <= 1'b1;
    end
  end

  // -------------------------------------------------------------------
  // Table lookup
  // -------------------------------------------------------------------

  logic signed [15:0] table_cosine;
  logic signed [15:0] table_sine;
  logic signed [15:0] cosine_read;
  logic signed [15:0] sine_read;
  logic               negate_read;

  prd_zc_rom u_rom (
    .index  (table_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    cosine_read <= table_cosine;
    sine_read   <= table_sine;
    negate_read <= negate;
  end

  always_ff @(posedge clk) begin
    cosine <= cosine_read;
    sine   <= negate_read ? -sine_read : sine_read;
  end

endmodule
