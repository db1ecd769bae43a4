// =====================================================================
// prd_fft.sv   1,024-point radix-2 inverse transform
// =====================================================================

module prd_fft (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  output logic         wb0_req,
  output logic         wb0_we,
  output logic [7:0]   wb0_addr,
  output logic [127:0] wb0_wdata,
  input  logic [127:0] wb0_rdata,
  output logic         wb1_req,
  output logic         wb1_we,
  output logic [7:0]   wb1_addr,
  output logic [127:0] wb1_wdata,
  input  logic [127:0] wb1_rdata,
  output logic         pb_req,
  output logic         pb_we,
  output logic [7:0]   pb_addr,
  output logic [127:0] pb_wdata,
  output logic         done
);

  // -------------------------------------------------------------------
  // Pass schedule
  // -------------------------------------------------------------------
  // Every pass issues 256 reads in pass cycles 0 to 255 and waits eight
  // more cycles, so that its last write has been requested before the
  // next pass reads the same bank. Passes 1 and 2 (h = 1, 2) read and
  // write one word a cycle. Passes 3 to 10 read the pair w + span, w on
  // consecutive cycles, span = 2^(pass - 3) words.

  localparam logic [8:0] PASS_LENGTH = 9'd264;
  localparam logic [3:0] LAST_PASS   = 4'd10;

  logic       running;
  logic [3:0] pass;
  logic [8:0] pass_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      running    <= 1'b0;
      pass       <= 4'd1;
      pass_cycle <= 9'd0;
    end else if (start) begin
      running    <= 1'b1;
      pass       <= 4'd1;
      pass_cycle <= 9'd0;
    end else if (running) begin
      if (pass_cycle == PASS_LENGTH - 9'd1) begin
        pass       <= pass + 4'd1;
        pass_cycle <= 9'd0;
      end else begin
        pass_cycle <= pass_cycle + 9'd1;
      end
      if ((pass == LAST_PASS) && (pass_cycle == 9'd255)) begin
        running <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------
  // Read address
  // -------------------------------------------------------------------

  logic       read_now;
  logic       read_upper;
  logic [2:0] read_shift;
  logic [6:0] read_mask;
  logic [6:0] read_pair;
  logic [7:0] read_cross;
  logic [7:0] read_addr;

  assign read_now   = running && !pass_cycle[8];
  assign read_upper = !pass_cycle[0];
  assign read_shift = 3'(pass - 4'd3);
  assign read_mask  = 7'((8'd1 << read_shift) - 8'd1);
  assign read_pair  = pass_cycle[7:1];
  assign read_cross = {read_pair & ~read_mask, 1'b0} | (read_upper ? (8'd1 << read_shift) : 8'd0) | {1'b0, read_pair & read_mask};
  assign read_addr  = (pass <= 4'd2) ? pass_cycle[7:0] : read_cross;

  // -------------------------------------------------------------------
  // Read tags
  // -------------------------------------------------------------------
  // Tag d describes the read requested d cycles before the current
  // cycle: tag 0 goes with the request itself. A tag carries its pass,
  // so the pipeline needs no pass state of its own.

  logic       tag_valid [0:7];
  logic       tag_upper [0:7];
  logic [7:0] tag_addr  [0:7];
  logic [3:0] tag_pass  [0:7];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d <= 7; d++) begin
        tag_valid[d] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= read_now;
      for (int d = 1; d <= 7; d++) begin
        tag_valid[d] <= tag_valid[d - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_upper[0] <= read_upper;
    tag_addr[0]  <= read_addr;
    tag_pass[0]  <= pass;
    for (int d = 1; d <= 7; d++) begin
      tag_upper[d] <= tag_upper[d - 1];
      tag_addr[d]  <= tag_addr[d - 1];
      tag_pass[d]  <= tag_pass[d - 1];
    end
  end

  // -------------------------------------------------------------------
  // Twiddle index
  // -------------------------------------------------------------------
  // Butterfly 0 takes slot 0 of the pair and then slot 2, butterfly 1
  // slot 1 and then slot 3. For a cross-word pass with span 2^k the
  // index of slot s is (4 (w mod 2^k) + s) 2^(7 - k).

  logic [2:0] twiddle_k;
  logic [6:0] twiddle_mask;
  logic [6:0] twiddle_offset;
  logic [1:0] twiddle_slot;
  logic [8:0] twiddle_base;
  logic [8:0] twiddle_index [2];

  assign twiddle_k      = 3'(tag_pass[2] - 4'd3);
  assign twiddle_mask   = 7'((8'd1 << twiddle_k) - 8'd1);
  assign twiddle_offset = tag_addr[2][6:0] & twiddle_mask;
  assign twiddle_slot   = tag_upper[2] ? 2'd0 : 2'd2;
  assign twiddle_base   = 9'({twiddle_offset, twiddle_slot});

  always_ff @(posedge clk) begin
    if (tag_pass[2] == 4'd1) begin
      twiddle_index[0] <= 9'd0;
      twiddle_index[1] <= 9'd0;
    end else if (tag_pass[2] == 4'd2) begin
      twiddle_index[0] <= 9'd0;
      twiddle_index[1] <= 9'd256;
    end else begin
      twiddle_index[0] <= twiddle_base << ~twiddle_k;
      twiddle_index[1] <= (twiddle_base | 9'd1) << ~twiddle_k;
    end
  end

  logic signed [15:0] rom_cosine [2];
  logic signed [15:0] rom_sine   [2];
  logic signed [15:0] twiddle_cosine [2];
  logic signed [15:0] twiddle_sine   [2];

  for (genvar b = 0; b < 2; b++) begin : g_twiddle
    prd_twiddle_rom u_rom (
      .index  (twiddle_index[b]),
      .cosine (rom_cosine[b]),
      .sine   (rom_sine[b])
    );

    always_ff @(posedge clk) begin
      twiddle_cosine[b] <= rom_cosine[b];
      twiddle_sine[b]   <= rom_sine[b];
    end
  end

  // -------------------------------------------------------------------
  // Operand capture
  // -------------------------------------------------------------------
  // Each 64-bit operand holds butterfly 0 in bits 31:0 and butterfly 1 in
  // bits 63:32. In a cross-word pass the upper half of every word waits
  // a cycle in upper_held, which serves slots 2 and 3 of both words.

  logic [127:0] read_data;
  logic         capture_cross;
  logic         capture_first;
  logic [63:0]  upper_held;
  logic [63:0]  operand_j;
  logic [63:0]  operand_i;

  assign read_data     = tag_pass[3][0] ? wb0_rdata : wb1_rdata;
  assign capture_cross = (tag_pass[3] >= 4'd3);
  assign capture_first = (tag_pass[3] == 4'd1);

  always_ff @(posedge clk) begin
    if (capture_cross) begin
      upper_held <= read_data[127:64];
      operand_j  <= tag_upper[3] ? read_data[63:0] : upper_held;
      operand_i  <= tag_upper[3] ? upper_held : read_data[63:0];
    end else if (capture_first) begin
      upper_held <= {read_data[95:64], read_data[31:0]};
      operand_j  <= {read_data[127:96], read_data[63:32]};
      operand_i  <= upper_held;
    end else begin
      upper_held <= read_data[63:0];
      operand_j  <= read_data[127:64];
      operand_i  <= upper_held;
    end
  end

  // -------------------------------------------------------------------
  // Butterflies
  // -------------------------------------------------------------------

  localparam logic signed [32:0] ROUND = 33'sd16384;

  function automatic logic [15:0] saturate(input logic signed [32:0] sum);
    logic signed [17:0] half;
    half = sum[32:15];
    if (half > 18'sd32767) begin
      return 16'd32767;
    end else if (half < -18'sd32767) begin
      return 16'h8001;
    end else begin
      return half[15:0];
    end
  endfunction

  logic [31:0] result_i [2];
  logic [31:0] result_j [2];

  for (genvar b = 0; b < 2; b++) begin : g_butterfly
    logic signed [15:0] x_j_re;
    logic signed [15:0] x_j_im;
    logic signed [15:0] x_i_re;
    logic signed [15:0] x_i_im;
    logic signed [31:0] product_cr;
    logic signed [31:0] product_si;
    logic signed [31:0] product_ci;
    logic signed [31:0] product_sr;
    logic signed [32:0] base_re;
    logic signed [32:0] base_im;

    assign x_j_re = operand_j[32 * b +: 16];
    assign x_j_im = operand_j[32 * b + 16 +: 16];
    assign x_i_re = operand_i[32 * b +: 16];
    assign x_i_im = operand_i[32 * b + 16 +: 16];

    // Multiply
    always_ff @(posedge clk) begin
      product_cr <= twiddle_cosine[b] * x_j_re;
      product_si <= twiddle_sine[b] * x_j_im;
      product_ci <= twiddle_cosine[b] * x_j_im;
      product_sr <= twiddle_sine[b] * x_j_re;
    end

    // Sum, round and saturate
    assign base_re = (33'(x_i_re) <<< 14) + ROUND;
    assign base_im = (33'(x_i_im) <<< 14) + ROUND;

    always_ff @(posedge clk) begin
      result_i[b][15:0]  <= saturate(base_re + 33'(product_cr) - 33'(product_si));
      result_i[b][31:16] <= saturate(base_im + 33'(product_ci) + 33'(product_sr));
      result_j[b][15:0]  <= saturate(base_re - 33'(product_cr) + 33'(product_si));
      result_j[b][31:16] <= saturate(base_im - 33'(product_ci) - 33'(product_sr));
    end
  end

  // -------------------------------------------------------------------
  // Word assembly
  // -------------------------------------------------------------------
  // A within-word pass writes six cycles after its read data arrives. A
  // cross-word pass writes word w + span when its slots 2 and 3 are out
  // and word w a cycle later, from the hold registers.

  logic [63:0] hold_j;
  logic [63:0] hold_i;
  logic [63:0] hold_i_late;

  always_ff @(posedge clk) begin
    hold_j      <= {result_j[1], result_j[0]};
    hold_i      <= {result_i[1], result_i[0]};
    hold_i_late <= hold_i;
  end

  logic       write_cross;
  logic       write_within;
  logic       write_now;
  logic [7:0] write_addr;
  logic [3:0] write_pass;
  logic       write_last;

  assign write_cross  = tag_valid[7] && (tag_pass[7] >= 4'd3);
  assign write_within = tag_valid[6] && (tag_pass[6] <= 4'd2);
  assign write_now    = write_cross || write_within;
  assign write_addr   = write_cross ? tag_addr[7] : tag_addr[6];
  assign write_pass   = write_cross ? tag_pass[7] : tag_pass[6];
  assign write_last   = write_cross && (tag_pass[7] == LAST_PASS) && !tag_upper[7] && (tag_addr[7] == 8'd127);

  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (write_cross && tag_upper[7]) begin
      write_data <= {result_j[1], result_j[0], hold_j};
    end else if (write_cross) begin
      write_data <= {hold_i, hold_i_late};
    end else if (tag_pass[6] == 4'd1) begin
      write_data <= {result_j[1], result_i[1], result_j[0], result_i[0]};
    end else begin
      write_data <= {result_j[1], result_j[0], result_i[1], result_i[0]};
    end
  end

  assign wb0_wdata = write_data;
  assign wb1_wdata = write_data;
  assign pb_wdata  = write_data;

  // -------------------------------------------------------------------
  // Memory ports
  // -------------------------------------------------------------------
  // Odd passes read WB0 and write WB1, even passes the reverse, and
  // pass 10 writes the profile bank.

  logic read_bank0;
  logic write_bank0;
  logic write_bank1;
  logic write_profile;
  logic last_written;

  assign read_bank0    = pass[0];
  assign write_profile = write_now && (write_pass == LAST_PASS);
  assign write_bank0   = write_now && !write_pass[0] && !write_profile;
  assign write_bank1   = write_now && write_pass[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      wb0_req      <= 1'b0;
      wb0_we       <= 1'b0;
      wb0_addr     <= 8'd0;
      wb1_req      <= 1'b0;
      wb1_we       <= 1'b0;
      wb1_addr     <= 8'd0;
      pb_req       <= 1'b0;
      pb_we        <= 1'b0;
      pb_addr      <= 8'd0;
      last_written <= 1'b0;
      done         <= 1'b0;
    end else begin
      wb0_req      <= (read_now && read_bank0) || write_bank0;
      wb0_we       <= write_bank0;
      wb0_addr     <= write_bank0 ? write_addr : read_addr;
      wb1_req      <= (read_now && !read_bank0) || write_bank1;
      wb1_we       <= write_bank1;
      wb1_addr     <= write_bank1 ? write_addr : read_addr;
      pb_req       <= write_profile;
      pb_we        <= write_profile;
      pb_addr      <= write_addr;
      last_written <= write_last;
      done         <= last_written;
    end
  end

endmodule
