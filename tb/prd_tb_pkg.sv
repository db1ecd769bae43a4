// =====================================================================
// prd_tb_pkg.sv   Testbench registers, records and case data
// =====================================================================

`timescale 1ns/1ps

package prd_tb_pkg;

  // ===================================================================
  // Registers
  // ===================================================================

  localparam bit [11:0] ADDR_ID           = 12'h000;
  localparam bit [11:0] ADDR_CTRL         = 12'h004;
  localparam bit [11:0] ADDR_STATUS       = 12'h008;
  localparam bit [11:0] ADDR_OCCASIONS    = 12'h00C;
  localparam bit [11:0] ADDR_FRAME_ERRORS = 12'h010;
  localparam bit [11:0] ADDR_GLOBAL       = 12'h014;
  localparam bit [11:0] ADDR_K_AB         = 12'h018;
  localparam bit [11:0] ADDR_K_CD         = 12'h01C;
  localparam bit [11:0] ADDR_K_E          = 12'h020;
  localparam bit [11:0] ADDR_ROOT0        = 12'h040;
  localparam bit [11:0] ADDR_PREAMBLE0    = 12'h044;

  localparam bit [31:0] ID_VALUE          = 32'h5052_4431;

  localparam int STATUS_COMMIT_PENDING   = 0;
  localparam int STATUS_BUSY             = 2;

  localparam int MAX_ROOTS               = 8;
  localparam int OCCASION_BEATS          = 839;
  localparam int BEATS_PER_RECORD        = 3;
  localparam int RECORDS_PER_ROOT        = 8;
  localparam int BEATS_PER_ROOT          = BEATS_PER_RECORD * RECORDS_PER_ROOT;
  localparam int LATENCY_LIMIT_PER_ROOT  = 40000;
  localparam int LATENCY_CYCLES          = 18494;
  localparam int ITERATION_CYCLES        = 2180;
  localparam int SWEEP_CYCLES            = 2064;
  localparam int K_D_LARGEST             = 4095;

  // Records the block can hold once the engine has moved on: two in the
  // output FIFO and the one being sent.
  localparam int RECORDS_STORED          = 3;

  localparam bit [1:0] HTRANS_IDLE       = 2'b00;
  localparam bit [1:0] HTRANS_BUSY       = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ     = 2'b10;
  localparam bit [1:0] HTRANS_SEQ        = 2'b11;
  localparam bit [2:0] HBURST_SINGLE     = 3'b000;
  localparam bit [2:0] HBURST_INCR       = 3'b001;

  function automatic bit [11:0] root_address(int slot);
    return ADDR_ROOT0 + 12'(8 * slot);
  endfunction

  function automatic bit [11:0] preamble_address(int slot);
    return ADDR_PREAMBLE0 + 12'(8 * slot);
  endfunction

  function automatic bit is_root_address(bit [11:0] addr);
    return addr >= ADDR_ROOT0 && addr < ADDR_ROOT0 + 12'h040 && addr[2:0] == 3'd0;
  endfunction

  function automatic bit is_preamble_address(bit [11:0] addr);
    return addr >= ADDR_ROOT0 && addr < ADDR_ROOT0 + 12'h040 && addr[2:0] == 3'd4;
  endfunction

  function automatic bit [31:0] reset_value(bit [11:0] addr);
    case (addr)
      ADDR_ID:     return ID_VALUE;
      ADDR_GLOBAL: return 32'h0000_0701;
      ADDR_K_AB:   return (32'd288 << 16) | 32'd192;
      ADDR_K_CD:   return (32'd208 << 16) | 32'd736;
      ADDR_K_E:    return 32'd230;
      default:     return is_root_address(addr) ? ((32'd13 << 16) | 32'd1) : 32'd0;
    endcase
  endfunction

  // Number of preambles of a root, after TS 38.211 section 6.3.3.1 with
  // the limits of the specification. A restricted root whose d_u lies in
  // neither range has none.
  function automatic int preamble_count(int u, int n_cs, bit restricted);
    int inv = 0;
    int d_u;
    int n_shift;
    int d_start;
    int n_group;
    int n_bar;
    for (int p = 1; p < 839 && inv == 0; p++)
      if ((p * u) % 839 == 1)
        inv = p;
    d_u = inv < 420 ? inv : 839 - inv;
    if (n_cs < 2)
      return 0;
    if (!restricted)
      return 839 / n_cs < 64 ? 839 / n_cs : 64;
    if (n_cs <= d_u && 3 * d_u < 839) begin
      n_shift = d_u / n_cs;
      d_start = 2 * d_u + n_shift * n_cs;
      n_group = 839 / d_start;
      n_bar   = (839 - 2 * d_u - n_group * d_start) / n_cs;
      if (n_bar < 0)
        n_bar = 0;
    end else if (3 * d_u >= 839 && 2 * d_u <= 839 - n_cs) begin
      n_shift = (839 - 2 * d_u) / n_cs;
      d_start = 839 - 2 * d_u + n_shift * n_cs;
      n_group = d_u / d_start;
      n_bar   = (d_u - n_group * d_start) / n_cs;
      if (n_bar < 0)
        n_bar = 0;
      if (n_bar > n_shift)
        n_bar = n_shift;
    end else begin
      return 0;
    end
    return n_shift * n_group + n_bar < 21 ? n_shift * n_group + n_bar : 21;
  endfunction

  // Bits that a staging register keeps; every other bit reads as zero.
  function automatic bit [31:0] field_mask(bit [11:0] addr);
    case (addr)
      ADDR_GLOBAL: return 32'h00FF_0F0F;
      ADDR_K_AB:   return 32'h0FFF_0FFF;
      ADDR_K_CD:   return 32'h0FFF_0FFF;
      ADDR_K_E:    return 32'h0000_00FF;
      default:     return is_root_address(addr) ? 32'h03FF_13FF
                        : is_preamble_address(addr) ? 32'h0000_003F : 32'h0;
    endcase
  endfunction

  // ===================================================================
  // Records
  // ===================================================================

  // Lists only the fields that differ.
  function automatic string beat_difference(logic [63:0] got, logic [63:0] want,
                                            int beat_in_record);
    string text = "";
    if (beat_in_record == 0) begin
      if (got[63] !== want[63])       text = {text, $sformatf(" detected %0d/%0d", got[63], want[63])};
      if (got[62] !== want[62])       text = {text, $sformatf(" step_1 %0d/%0d", got[62], want[62])};
      if (got[61] !== want[61])       text = {text, $sformatf(" step_D %0d/%0d", got[61], want[61])};
      if (got[60] !== want[60])       text = {text, $sformatf(" step_E %0d/%0d", got[60], want[60])};
      if (got[59] !== want[59])       text = {text, $sformatf(" in_window %0d/%0d", got[59], want[59])};
      if (got[58:56] !== want[58:56]) text = {text, $sformatf(" root_slot %0d/%0d", got[58:56], want[58:56])};
      if (got[55:53] !== want[55:53]) text = {text, $sformatf(" iteration %0d/%0d", got[55:53], want[55:53])};
      if (got[52:47] !== want[52:47]) text = {text, $sformatf(" preamble_index %0d/%0d", got[52:47], want[52:47])};
      if (got[46:39] !== want[46:39]) text = {text, $sformatf(" CONFIG_TAG 0x%02h/0x%02h", got[46:39], want[46:39])};
      if (got[38:23] !== want[38:23]) text = {text, $sformatf(" timing_advance %0d/%0d", got[38:23], want[38:23])};
      if (got[22:0] !== want[22:0])   text = {text, $sformatf(" metric %0d/%0d", got[22:0], want[22:0])};
    end else begin
      int antenna = beat_in_record == 1 ? 0 : 2;
      for (int half = 0; half < 2; half++) begin
        logic [15:0] got_i  = got[32 * half +: 16];
        logic [15:0] got_q  = got[32 * half + 16 +: 16];
        logic [15:0] want_i = want[32 * half +: 16];
        logic [15:0] want_q = want[32 * half + 16 +: 16];
        if (got_i !== want_i)
          text = {text, $sformatf(" gain_%0d_I %0d/%0d", antenna + half, $signed(got_i), $signed(want_i))};
        if (got_q !== want_q)
          text = {text, $sformatf(" gain_%0d_Q %0d/%0d", antenna + half, $signed(got_q), $signed(want_q))};
      end
    end
    return text;
  endfunction

  // ===================================================================
  // Case data
  // ===================================================================

  class prd_case;
    string       name;
    int          roots;
    logic [127:0] beats[$];
    bit   [11:0] write_address[$];
    bit   [31:0] write_data[$];
    logic [63:0] expected[$];

    // Step D terms of every record, from a unit dump only
    longint      step_d_left[$];
    longint      noise_num[$];
    int          peak_window[$];

    function new(string case_name);
      name  = case_name;
      roots = 1;
    endfunction

    // Staging value that the case leaves at an address, from reset.
    function bit [31:0] staged_value(bit [11:0] addr);
      bit [31:0] value = reset_value(addr);
      foreach (write_address[i])
        if (write_address[i] == addr)
          value = write_data[i];
      return value;
    endfunction

    function bit has_step_d_terms();
      return step_d_left.size() == expected.size() / BEATS_PER_RECORD;
    endfunction

    // Largest K_D at which step D of the record passes, -1 if none does.
    function int step_d_limit(int record);
      longint left = step_d_left[record];
      longint right = noise_num[record];
      if (right == 0)
        return left > 0 ? K_D_LARGEST : -1;
      if (left <= 0)
        return -1;
      return (left - 1) / right > K_D_LARGEST ? K_D_LARGEST : int'((left - 1) / right);
    endfunction
  endclass

  // A configuration as applied. Its tag is the case's own unless given,
  // and every PREAMBLE_BASE may be rotated. Each slot may also take the
  // root of another slot of the same case. A root's records depend only
  // on the input, its own ROOT and PREAMBLE and the global registers, so
  // the expected records still follow from the case's own.
  class prd_config;
    prd_case   source;
    bit [7:0]  tag;
    int        preamble_shift;
    int        roots;
    int        slot_root  [MAX_ROOTS];
    int        slot_shift [MAX_ROOTS];
    int        k_d;

    function new(prd_case source_case, int config_tag = -1, int shift = 0);
      bit [31:0] global_value = source_case.staged_value(ADDR_GLOBAL);
      source         = source_case;
      tag            = config_tag < 0 ? global_value[23:16] : 8'(config_tag);
      preamble_shift = shift;
      roots          = source_case.roots;
      k_d            = -1;
      for (int slot = 0; slot < MAX_ROOTS; slot++) begin
        slot_root[slot]  = slot;
        slot_shift[slot] = 0;
      end
    endfunction

    function void use_root(int slot, int source_root, int shift);
      slot_root[slot]  = source_root;
      slot_shift[slot] = shift;
      if (slot >= roots)
        roots = slot + 1;
    endfunction

    // K_D other than the case's own, which needs the case's step D terms
    function void set_k_d(int value);
      k_d = value;
    endfunction

    function string label();
      string text = roots == source.roots ? $sformatf("%s/tag 0x%02h", source.name, tag)
                                          : $sformatf("%s in %0d slots/tag 0x%02h", source.name, roots, tag);
      if (k_d >= 0)
        text = {text, $sformatf("/K_D %0d", k_d)};
      return text;
    endfunction

    function bit [31:0] register_value(bit [11:0] addr);
      bit [31:0] value;
      int        slot = int'(addr - ADDR_ROOT0) / 8;
      if (is_root_address(addr) || is_preamble_address(addr)) begin
        value = source.staged_value(addr - 12'(8 * (slot - slot_root[slot])));
        if (is_preamble_address(addr))
          value[5:0] = value[5:0] + 6'(preamble_shift + slot_shift[slot]);
        return value;
      end
      value = source.staged_value(addr);
      if (addr == ADDR_GLOBAL) begin
        value[3:0]   = 4'(roots);
        value[23:16] = tag;
      end
      if (addr == ADDR_K_CD && k_d >= 0)
        value[27:16] = 12'(k_d);
      return value;
    endfunction

    function logic [63:0] expected_beat(int index);
      int          slot = index / BEATS_PER_ROOT;
      logic [63:0] beat = source.expected[slot_root[slot] * BEATS_PER_ROOT + index % BEATS_PER_ROOT];
      int          record = (slot_root[slot] * BEATS_PER_ROOT + index % BEATS_PER_ROOT) / BEATS_PER_RECORD;
      if (index % BEATS_PER_RECORD == 0) begin
        beat[58:56] = 3'(slot);
        beat[46:39] = tag;
        beat[52:47] = beat[52:47] + 6'(preamble_shift + slot_shift[slot]);
        if (k_d >= 0) begin
          beat[61] = k_d <= source.step_d_limit(record);
          beat[63] = beat[62] && beat[61] && beat[60] && beat[59];
        end
      end
      return beat;
    endfunction
  endclass

  // ===================================================================
  // Occasions
  // ===================================================================

  // One occasion sent on the sample stream. It may name two
  // configurations when either is allowed, and its first record's
  // CONFIG_TAG then selects the one to compare against.
  class prd_occasion;
    string     label;
    int        number;
    int        roots;
    prd_config candidate[$];
    int        chosen;
    longint    first_beat_cycle;
    longint    tlast_cycle;
    longint    first_offer_cycle;
    int        received;
    int        mismatches;
    bit        latency_valid;
    longint    latency;
    longint    room_cycle;
    longint    record_cycle;

    function new(string occasion_label, int occasion_number, prd_config first_config);
      label             = occasion_label;
      number            = occasion_number;
      roots             = first_config.roots;
      chosen            = -1;
      first_beat_cycle  = -1;
      tlast_cycle       = -1;
      first_offer_cycle = -1;
      received          = 0;
      mismatches        = 0;
      latency_valid     = 1'b0;
      latency           = 0;
      room_cycle        = -1;
      record_cycle      = -1;
      candidate.push_back(first_config);
    endfunction

    function int beats();
      return roots * BEATS_PER_ROOT;
    endfunction

    function int records();
      return roots * RECORDS_PER_ROOT;
    endfunction
  endclass

  class prd_frame;
    prd_case     source;
    int          length;
    prd_occasion occasion;
    int          gap_percent;
    int          cut_beat;

    function new(prd_case source_case, int frame_length, prd_occasion frame_occasion,
                 int gaps = 0);
      source      = source_case;
      length      = frame_length;
      occasion    = frame_occasion;
      gap_percent = gaps;
      cut_beat    = -1;
    endfunction
  endclass

endpackage
