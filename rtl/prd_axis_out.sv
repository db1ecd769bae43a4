// =====================================================================
// prd_axis_out.sv   Record FIFO and detection stream slice
// =====================================================================

module prd_axis_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         record_valid,
  input  logic [191:0] record,
  output logic         space,
  output logic         busy,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast
);

  // -------------------------------------------------------------------
  // Record FIFO
  // -------------------------------------------------------------------

  // Two record slots of three beats. A slot is freed when its last beat
  // leaves for the output stage.
  logic [191:0] slot0;
  logic [191:0] slot1;
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   read_beat;
  logic [1:0]   stored;
  logic [1:0]   stored_next;
  logic         skid_valid;
  logic         pop;
  logic         release_slot;

  // A beat leaves the FIFO only while the skid register is empty, so the
  // FIFO never waits on m_axis_tready, which arrives late in the cycle.
  assign pop          = (stored != 2'd0) && !skid_valid;
  assign release_slot = pop && (read_beat == 2'd2);

  always_comb begin
    stored_next = stored;
    if (record_valid && !release_slot) begin
      stored_next = stored + 2'd1;
    end else if (!record_valid && release_slot) begin
      stored_next = stored - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid && !write_slot) begin
      slot0 <= record;
    end
    if (record_valid && write_slot) begin
      slot1 <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      read_beat  <= 2'd0;
      stored     <= 2'd0;
      space      <= 1'b0;
    end else begin
      if (record_valid) begin
        write_slot <= !write_slot;
      end
      if (release_slot) begin
        read_slot <= !read_slot;
        read_beat <= 2'd0;
      end else if (pop) begin
        read_beat <= read_beat + 2'd1;
      end
      stored <= stored_next;
      space  <= (stored_next != 2'd2);
    end
  end

  logic [191:0] head;
  logic [63:0]  head_beat;
  logic         head_last;

  assign head      = read_slot ? slot1 : slot0;
  assign head_last = (read_beat == 2'd2);

  always_comb begin
    case (read_beat)
      2'd0:    head_beat = head[63:0];
      2'd1:    head_beat = head[127:64];
      default: head_beat = head[191:128];
    endcase
  end

  // -------------------------------------------------------------------
  // Output register and skid register
  // -------------------------------------------------------------------

  logic [63:0] skid_data;
  logic        skid_last;
  logic        output_free;

  assign output_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= skid_valid || pop;
      m_axis_tlast  <= skid_valid ? skid_last : (pop && head_last);
      skid_valid    <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  // The data and skid registers have clock gates of their own, so the
  // late ready reaches one enable pin instead of 64 multiplexers.
  logic data_enable;
  logic data_clk;

  assign data_enable = (output_free && (skid_valid || pop)) || rst;

  prd_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    m_axis_tdata <= skid_valid ? skid_data : head_beat;
  end

  logic skid_enable;
  logic skid_clk;

  assign skid_enable = pop || rst;

  prd_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_enable),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head_beat;
    skid_last <= head_last;
  end

  assign busy = (stored != 2'd0) || skid_valid || m_axis_tvalid;

endmodule
