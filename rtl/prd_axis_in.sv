// =====================================================================
// prd_axis_in.sv   Sample stream slice, frame check and packer
// =====================================================================

module prd_axis_in (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 accept,
  input  logic [127:0]         s_axis_tdata,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic                 s_axis_tlast,
  output logic                 ib_req,
  output logic [7:0]           ib_addr,
  output logic [3:0][127:0]    ib_wdata,
  output logic                 frame_done,
  output logic                 frame_error,
  output logic                 frame_active
);

  localparam logic [9:0] LAST_BEAT = 10'd838;

  // -------------------------------------------------------------------
  // Frame count and ready
  // -------------------------------------------------------------------

  logic       tready_q;
  logic       beat;
  logic       frame_end_good;
  logic       frame_end_bad;
  logic [9:0] count;
  logic       at_last;
  logic       past_end;
  logic       frame_full;

  assign beat           = s_axis_tvalid && tready_q;
  assign frame_end_good = beat && s_axis_tlast && at_last;
  assign frame_end_bad  = beat && s_axis_tlast && !at_last;

  // The flags for the next count are decoded from the registered count,
  // so the late input only selects among them.
  logic count_is_before_last;

  assign count_is_before_last = (count == LAST_BEAT - 10'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      count    <= 10'd0;
      at_last  <= 1'b0;
      past_end <= 1'b0;
    end else if (beat) begin
      if (s_axis_tlast) begin
        count    <= 10'd0;
        at_last  <= 1'b0;
        past_end <= 1'b0;
      end else if (!past_end) begin
        count    <= count + 10'd1;
        at_last  <= count_is_before_last;
        past_end <= at_last;
      end
    end
  end

  // A complete frame closes the port at once and keeps it closed until
  // the sequencer has dropped accept, because accept itself falls only
  // after frame_done.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_full <= 1'b0;
    end else if (frame_end_good) begin
      frame_full <= 1'b1;
    end else if (!accept) begin
      frame_full <= 1'b0;
    end
  end

  // Once a beat of a frame has been taken the port stays open to the
  // frame's end, because accept can fall before that beat is counted.
  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= (accept || beat || (count != 10'd0)) && !frame_full && !frame_end_good;
    end
  end

  assign s_axis_tready = tready_q;
  assign frame_active  = (count != 10'd0) || frame_full;

  // -------------------------------------------------------------------
  // Beat register
  // -------------------------------------------------------------------

  // The beat after a good frame is a zero beat for slot 3 of word 209.
  logic         flush;
  logic         beat_valid;
  logic         beat_write;
  logic [1:0]   beat_slot;
  logic [7:0]   beat_word;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush      <= 1'b0;
      beat_valid <= 1'b0;
      beat_write <= 1'b0;
    end else begin
      flush      <= frame_end_good;
      beat_valid <= (beat && !past_end) || flush;
      beat_write <= (beat && !past_end && (count[1:0] == 2'd3)) || flush;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      beat_slot <= count[1:0];
      beat_word <= count[9:2];
    end else if (flush) begin
      beat_slot <= 2'd3;
    end
  end

  // The sample register has a clock gate of its own, so the late valid
  // reaches one enable pin instead of 128 multiplexers.
  logic data_enable;
  logic data_clk;

  assign data_enable = beat || flush || rst;

  prd_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= flush ? '0 : s_axis_tdata;
  end

  // -------------------------------------------------------------------
  // Packer
  // -------------------------------------------------------------------

  logic [127:0] slot0;
  logic [127:0] slot1;
  logic [127:0] slot2;

  always_ff @(posedge clk) begin
    if (beat_valid && (beat_slot == 2'd0)) begin
      slot0 <= beat_data;
    end
    if (beat_valid && (beat_slot == 2'd1)) begin
      slot1 <= beat_data;
    end
    if (beat_valid && (beat_slot == 2'd2)) begin
      slot2 <= beat_data;
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      ib_wdata[a] = {beat_data[32*a +: 32], slot2[32*a +: 32], slot1[32*a +: 32], slot0[32*a +: 32]};
    end
  end

  assign ib_req  = beat_write;
  assign ib_addr = beat_word;

  // -------------------------------------------------------------------
  // Frame results
  // -------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done  <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_done  <= flush;
      frame_error <= frame_end_bad;
    end
  end

endmodule
