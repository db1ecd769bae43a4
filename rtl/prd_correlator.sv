// =====================================================================
// prd_correlator.sv   Correlation with the conjugate root transform
// =====================================================================

module prd_correlator (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [1:0]   antenna,
  input  logic [9:0]   inv,
  input  logic [39:0]  phase_init,
  input  logic [39:0]  delta_init,
  output logic         ib_req,
  output logic [7:0]   ib_addr,
  input  logic [127:0] ib_rdata,
  output logic         wb_req,
  output logic         wb_we,
  output logic [7:0]   wb_addr,
  output logic [127:0] wb_wdata,
  output logic         done
);

  // The top connects IB[antenna] to the read port, so antenna is not
  // used inside the unit.

  // -------------------------------------------------------------------
  // Point order
  // -------------------------------------------------------------------
  // Point n = 4r + s is subcarrier k = r + 256 rev2(s). Its read request
  // is in cycle n + 1 after start, with the next point decoded a cycle
  // ahead so that the request leaves a register.

  localparam int LAST_POINT = 1023;

  logic        issuing;
  logic [9:0]  point;
  logic [9:0]  point_next;
  logic [1:0]  next_quarter;
  logic [7:0]  next_offset;
  logic        next_zero;

  assign point_next   = start ? 10'd0 : point + 10'd1;
  assign next_quarter = {point_next[0], point_next[1]};
  assign next_offset  = point_next[9:2];
  assign next_zero    = (next_quarter == 2'd3) && (next_offset >= 8'd71);

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      point   <= 10'd0;
      ib_req  <= 1'b0;
      ib_addr <= 8'd0;
    end else if (start || (issuing && (point != 10'(LAST_POINT)))) begin
      issuing <= 1'b1;
      point   <= point_next;
      ib_req  <= !next_zero;
      ib_addr <= {next_quarter, next_offset[7:2]};
    end else begin
      issuing <= 1'b0;
      ib_req  <= 1'b0;
    end
  end

  // -------------------------------------------------------------------
  // Point tags
  // -------------------------------------------------------------------
  // tag_valid[d], tag_zero[d] and tag_point[d] describe the point issued
  // d cycles before the current cycle.

  logic       tag_valid [1:6];
  logic       tag_zero  [1:3];
  logic [9:0] tag_point [1:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 1; d <= 6; d++) begin
        tag_valid[d] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= issuing;
      for (int d = 2; d <= 6; d++) begin
        tag_valid[d] <= tag_valid[d - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_zero[1]  <= !ib_req;
    tag_point[1] <= point;
    for (int d = 2; d <= 6; d++) begin
      tag_point[d] <= tag_point[d - 1];
    end
    for (int d = 2; d <= 3; d++) begin
      tag_zero[d] <= tag_zero[d - 1];
    end
  end

  // -------------------------------------------------------------------
  // Root sequence
  // -------------------------------------------------------------------
  // The generator starts a cycle late, so that Z(k) reaches its output
  // register together with the sample of the same point.

  logic               zc_start;
  logic signed [15:0] zc_cosine;
  logic signed [15:0] zc_sine;

  always_ff @(posedge clk) begin
    if (rst) begin
      zc_start <= 1'b0;
    end else begin
      zc_start <= start;
    end
  end

  prd_zc_gen u_zc_gen (
    .clk        (clk),
    .start      (zc_start),
    .inv        (inv),
    .phase_init (phase_init),
    .delta_init (delta_init),
    .cosine     (zc_cosine),
    .sine       (zc_sine)
  );

  // -------------------------------------------------------------------
  // Sample select
  // -------------------------------------------------------------------

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic        [1:0]  slot;
  logic        [31:0] slot_word;

  assign slot      = tag_point[3][3:2];
  assign slot_word = ib_rdata[32 * slot +: 32];

  always_ff @(posedge clk) begin
    if (tag_zero[3]) begin
      sample_i <= 16'sd0;
      sample_q <= 16'sd0;
    end else begin
      sample_i <= slot_word[15:0];
      sample_q <= slot_word[31:16];
    end
  end

  // -------------------------------------------------------------------
  // Products
  // -------------------------------------------------------------------

  logic signed [31:0] product_ic;
  logic signed [31:0] product_qs;
  logic signed [31:0] product_qc;
  logic signed [31:0] product_is;

  always_ff @(posedge clk) begin
    product_ic <= sample_i * zc_cosine;
    product_qs <= sample_q * zc_sine;
    product_qc <= sample_q * zc_cosine;
    product_is <= sample_i * zc_sine;
  end

  // -------------------------------------------------------------------
  // Sum, round and saturate
  // -------------------------------------------------------------------

  localparam logic signed [32:0] ROUND = 33'sd16384;

  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic signed [17:0] half_i;
  logic signed [17:0] half_q;
  logic        [15:0] result_i;
  logic        [15:0] result_q;

  assign sum_i  = 33'(product_ic) + 33'(product_qs) + ROUND;
  assign sum_q  = 33'(product_qc) - 33'(product_is) + ROUND;
  assign half_i = sum_i[32:15];
  assign half_q = sum_q[32:15];

  always_comb begin
    if (half_i > 18'sd32767) begin
      result_i = 16'd32767;
    end else if (half_i < -18'sd32767) begin
      result_i = 16'h8001;
    end else begin
      result_i = half_i[15:0];
    end
    if (half_q > 18'sd32767) begin
      result_q = 16'd32767;
    end else if (half_q < -18'sd32767) begin
      result_q = 16'h8001;
    end else begin
      result_q = half_q[15:0];
    end
  end

  // -------------------------------------------------------------------
  // Word assembly and write
  // -------------------------------------------------------------------
  // Results shift in from the top, so slot 0 sits in bits 31:0 after the
  // fourth point of a word. The word register is the write data.

  logic [9:0] write_point;

  assign write_point = tag_point[5];

  always_ff @(posedge clk) begin
    wb_wdata <= {result_q, result_i, wb_wdata[127:32]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_req  <= 1'b0;
      wb_we   <= 1'b0;
      wb_addr <= 8'd0;
      done    <= 1'b0;
    end else begin
      wb_req  <= tag_valid[5] && (write_point[1:0] == 2'd3);
      wb_we   <= tag_valid[5] && (write_point[1:0] == 2'd3);
      wb_addr <= {<<{write_point[9:2]}};
      done    <= tag_valid[6] && (tag_point[6] == 10'(LAST_POINT));
    end
  end

endmodule
