// =====================================================================
// prd_ahb_regs.sv   AHB-Lite slave, staging registers and status
// =====================================================================

module prd_ahb_regs (
  input  logic          hclk,
  input  logic          hrst,
  input  logic          hrst_entry,

  // AHB-Lite slave
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  // Commit handshake
  output logic [287:0]  held_config,
  output logic          commit_request,
  input  logic          commit_acknowledge,

  // Status from the core
  input  logic          core_configured,
  input  logic          core_busy,
  output logic          status_request,
  input  logic          status_acknowledge,
  input  logic [15:0]   status_occasions,
  input  logic [15:0]   status_frame_errors
);

  localparam logic [31:0] ID_VALUE = 32'h5052_4431;

  // Word addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_OCCASIONS    = 10'h003;
  localparam logic [9:0] ADDR_FRAME_ERRORS = 10'h004;
  localparam logic [9:0] ADDR_GLOBAL       = 10'h005;
  localparam logic [9:0] ADDR_K_AB         = 10'h006;
  localparam logic [9:0] ADDR_K_CD         = 10'h007;
  localparam logic [9:0] ADDR_K_E          = 10'h008;

  // Transfers wait this many cycles after the internal reset, which
  // covers the longest round trip of both handshakes. A commit can then
  // never meet a late acknowledge of a request that the reset dropped,
  // and the status counters have been refreshed before they are read.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  // -------------------------------------------------------------------
  // Crossings from the core
  // -------------------------------------------------------------------

  logic acknowledge_synced;
  logic configured_synced;
  logic busy_synced;
  logic status_synced;

  prd_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (commit_acknowledge),
    .q   (acknowledge_synced)
  );

  prd_sync u_configured_sync (
    .clk (hclk),
    .d   (core_configured),
    .q   (configured_synced)
  );

  prd_sync u_busy_sync (
    .clk (hclk),
    .d   (core_busy),
    .q   (busy_synced)
  );

  prd_sync u_status_sync (
    .clk (hclk),
    .d   (status_acknowledge),
    .q   (status_synced)
  );

  logic commit_pending;

  assign commit_pending = commit_request || acknowledge_synced;

  // -------------------------------------------------------------------
  // Address phase
  // -------------------------------------------------------------------

  // No reset here. A transfer offered in the first cycle after hresetn
  // rises must still be taken while the internal reset is asserted.
  logic [9:0] word_q;
  logic       write_q;
  logic       size_ok_q;
  logic       transfer;

  assign transfer = ahb_hsel && ahb_htrans[1];

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      word_q    <= ahb_haddr[11:2];
      write_q   <= ahb_hwrite;
      size_ok_q <= (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
    end
  end

  // -------------------------------------------------------------------
  // Settle counter
  // -------------------------------------------------------------------

  logic [3:0] settle;
  logic       hold;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      settle <= SETTLE_CYCLES;
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  assign hold = hrst || (settle != 4'd0);

  // -------------------------------------------------------------------
  // Decode and checks
  // -------------------------------------------------------------------

  logic [31:0] write_data;
  logic        is_root_area;
  logic [2:0]  root_index;
  logic        is_root;
  logic        is_preamble;
  logic        is_ctrl;
  logic        is_staging;
  logic        commit_bit;
  logic        range_ok;
  logic        write_error;
  logic        access_error;

  assign is_root_area = (word_q[9:4] == 6'd1);
  assign root_index   = word_q[3:1];
  assign is_root      = is_root_area && !word_q[0];
  assign is_preamble  = is_root_area && word_q[0];
  assign is_ctrl      = (word_q == ADDR_CTRL);
  assign is_staging   = is_root_area || (word_q == ADDR_GLOBAL) || (word_q == ADDR_K_AB)
                        || (word_q == ADDR_K_CD) || (word_q == ADDR_K_E);
  assign commit_bit   = write_data[0];

  always_comb begin
    range_ok = 1'b1;
    if (word_q == ADDR_GLOBAL) begin
      range_ok = (write_data[3:0] >= 4'd1) && (write_data[3:0] <= 4'd8) && (write_data[11:8] != 4'd0);
    end else if (is_root) begin
      range_ok = (write_data[9:0] >= 10'd1) && (write_data[9:0] <= 10'd838)
                 && (write_data[25:16] >= 10'd2) && (write_data[25:16] <= 10'd839);
    end
  end

  always_comb begin
    write_error = 1'b0;
    if (is_ctrl) begin
      write_error = commit_bit && commit_pending;
    end else if (is_staging) begin
      write_error = commit_pending || !range_ok;
    end else begin
      // read-only or unmapped
      write_error = 1'b1;
    end
  end

  assign access_error = !size_ok_q || (write_q && write_error);

  // -------------------------------------------------------------------
  // Data phase
  // -------------------------------------------------------------------

  // The upper two state bits are HREADYOUT and HRESP themselves, so any
  // state, including one left by power-up, gives a legal response. The
  // write data is registered in ACCESS and checked in CHECK, which keeps
  // the late HWDATA away from the register enables.
  typedef enum logic [2:0] {
    ACCESS      = 3'b000,
    CHECK       = 3'b001,
    ERROR_FIRST = 3'b010,
    IDLE        = 3'b100,
    ERROR_LAST  = 3'b110
  } phase_t;

  phase_t     phase;
  logic [6:0] reset_wait;
  logic       taken;
  logic       drop;
  logic       sample;
  logic       complete;

  assign sample        = (phase == ACCESS) && !hold;
  assign complete      = (phase == CHECK);
  assign ahb_hreadyout = phase[2];
  assign ahb_hresp     = phase[1];

  // Only the write data bits that some field uses are registered.
  logic [12:0] wdata_low;
  logic [11:0] wdata_high;

  always_ff @(posedge hclk) begin
    if (sample) begin
      wdata_low  <= ahb_hwdata[12:0];
      wdata_high <= ahb_hwdata[27:16];
    end
  end

  // bits that no field uses read as zero
  assign write_data = {4'd0, wdata_high, 3'd0, wdata_low};

  // A data phase still open when the internal reset asserts is dropped
  // in its first cycle, so it never completes after the reset with write
  // data from a master that has been reset. Transfers taken
  // later wait for the reset, at most four cycles. A phase that has
  // waited seven cycles in reset is dropped too, which also clears a
  // state left by power-up. The wait is a thermometer code that fills
  // with ones during the reset, so that it becomes known from an unknown
  // start while the bus is idle. A reset that asserts again within two
  // cycles of its release counts as the same reset. A transfer taken in
  // the cycle of a drop is never dropped with it, because its master
  // sees HREADYOUT high and expects the data phase to follow.
  assign taken = ahb_hready && transfer && ((phase == IDLE) || (phase == ERROR_LAST));
  assign drop  = (hrst_entry || (hrst && reset_wait[6])) && !taken;

  always_ff @(posedge hclk) begin
    if (taken) begin
      reset_wait <= 7'd0;
    end else if (hrst) begin
      reset_wait <= {reset_wait[5:0], 1'b1};
    end
  end

  always_ff @(posedge hclk) begin
    if (drop) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE, ERROR_LAST: begin
          if (ahb_hready) begin
            phase <= transfer ? ACCESS : IDLE;
          end
        end
        ACCESS: begin
          if (!hold) begin
            phase <= CHECK;
          end
        end
        CHECK: begin
          phase <= access_error ? ERROR_FIRST : IDLE;
        end
        ERROR_FIRST: begin
          phase <= ERROR_LAST;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  logic write_done;

  assign write_done = complete && write_q && !access_error;

  // -------------------------------------------------------------------
  // Staging registers
  // -------------------------------------------------------------------

  logic [3:0]       num_roots;
  logic [3:0]       slide_len;
  logic [7:0]       config_tag;
  logic [11:0]      k_a;
  logic [11:0]      k_b;
  logic [11:0]      k_c;
  logic [11:0]      k_d;
  logic [7:0]       k_e;
  logic [7:0][9:0]  root_u;
  logic [7:0]       root_restricted;
  logic [7:0][9:0]  root_n_cs;
  logic [7:0][5:0]  root_preamble_base;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      num_roots  <= 4'd1;
      slide_len  <= 4'd7;
      config_tag <= 8'd0;
      k_a        <= 12'd192;
      k_b        <= 12'd288;
      k_c        <= 12'd736;
      k_d        <= 12'd208;
      k_e        <= 8'd230;
    end else if (write_done) begin
      if (word_q == ADDR_GLOBAL) begin
        num_roots  <= write_data[3:0];
        slide_len  <= write_data[11:8];
        config_tag <= write_data[23:16];
      end
      if (word_q == ADDR_K_AB) begin
        k_a <= write_data[11:0];
        k_b <= write_data[27:16];
      end
      if (word_q == ADDR_K_CD) begin
        k_c <= write_data[11:0];
        k_d <= write_data[27:16];
      end
      if (word_q == ADDR_K_E) begin
        k_e <= write_data[7:0];
      end
    end
  end

  always_ff @(posedge hclk) begin
    for (int r = 0; r < 8; r++) begin
      if (hrst) begin
        root_u[r]             <= 10'd1;
        root_restricted[r]    <= 1'b0;
        root_n_cs[r]          <= 10'd13;
        root_preamble_base[r] <= 6'd0;
      end else if (write_done && (root_index == 3'(r))) begin
        if (is_root) begin
          root_u[r]          <= write_data[9:0];
          root_restricted[r] <= write_data[12];
          root_n_cs[r]       <= write_data[25:16];
        end
        if (is_preamble) begin
          root_preamble_base[r] <= write_data[5:0];
        end
      end
    end
  end

  // -------------------------------------------------------------------
  // Held copy and commit request
  // -------------------------------------------------------------------

  logic [287:0] staging;
  logic         commit_write;

  always_comb begin
    staging = '0;
    staging[3:0]   = num_roots;
    staging[7:4]   = slide_len;
    staging[15:8]  = config_tag;
    staging[27:16] = k_a;
    staging[39:28] = k_b;
    staging[51:40] = k_c;
    staging[63:52] = k_d;
    staging[71:64] = k_e;
    for (int r = 0; r < 8; r++) begin
      staging[72 + 27*r +: 10] = root_u[r];
      staging[72 + 27*r + 10]  = root_restricted[r];
      staging[72 + 27*r + 11 +: 10] = root_n_cs[r];
      staging[72 + 27*r + 21 +: 6]  = root_preamble_base[r];
    end
  end

  assign commit_write = write_done && is_ctrl && commit_bit;

  // The held copy has no reset. It only loads while both request and
  // acknowledge are low, so the core never samples it while it moves.
  always_ff @(posedge hclk) begin
    if (commit_write) begin
      held_config <= staging;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      commit_request <= 1'b0;
    end else if (commit_write) begin
      commit_request <= 1'b1;
    end else if (acknowledge_synced) begin
      commit_request <= 1'b0;
    end
  end

  // -------------------------------------------------------------------
  // Status counters
  // -------------------------------------------------------------------

  logic [15:0] occasions;
  logic [15:0] frame_errors;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      status_request <= 1'b0;
      occasions      <= 16'd0;
      frame_errors   <= 16'd0;
    end else if (!status_request && !status_synced) begin
      status_request <= 1'b1;
    end else if (status_request && status_synced) begin
      status_request <= 1'b0;
      occasions      <= status_occasions;
      frame_errors   <= status_frame_errors;
    end
  end

  // -------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (is_root) begin
      read_value[9:0]   = root_u[root_index];
      read_value[12]    = root_restricted[root_index];
      read_value[25:16] = root_n_cs[root_index];
    end else if (is_preamble) begin
      read_value[5:0] = root_preamble_base[root_index];
    end else begin
      case (word_q)
        ADDR_ID: begin
          read_value = ID_VALUE;
        end
        ADDR_STATUS: begin
          read_value[0] = commit_pending;
          read_value[1] = configured_synced;
          read_value[2] = busy_synced;
        end
        ADDR_OCCASIONS: begin
          read_value[15:0] = occasions;
        end
        ADDR_FRAME_ERRORS: begin
          read_value[15:0] = frame_errors;
        end
        ADDR_GLOBAL: begin
          read_value[3:0]   = num_roots;
          read_value[11:8]  = slide_len;
          read_value[23:16] = config_tag;
        end
        ADDR_K_AB: begin
          read_value[11:0]  = k_a;
          read_value[27:16] = k_b;
        end
        ADDR_K_CD: begin
          read_value[11:0]  = k_c;
          read_value[27:16] = k_d;
        end
        ADDR_K_E: begin
          read_value[7:0] = k_e;
        end
        default: begin
          read_value = 32'd0;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      ahb_hrdata <= 32'd0;
    end else if (complete && !write_q && !access_error) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
