// =====================================================================
// prd_tb_faults.sv   Port faults for the testbench self-test
// =====================================================================

`timescale 1ns/1ps

// Stands in for natural_prd around the design renamed natural_prd_core,
// and changes its ports as +fault=NAME selects. Every fault must make a
// run of natural_prd_tb fail. It is never part of the sign-off bench. The
// SRAM faults at the end act on macro requests inside the design instead,
// for the checks that the SRAM probes feed.
module natural_prd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  string fault = "none";

  initial
    void'($value$plusargs("fault=%s", fault));

  // ===================================================================
  // Design
  // ===================================================================

  logic        core_s_tvalid;
  logic        core_s_tready;
  logic [63:0] core_m_tdata;
  logic        core_m_tvalid;
  logic        core_m_tready;
  logic        core_m_tlast;
  logic        core_hreadyout;
  logic [31:0] core_hrdata;
  logic        core_hresp;
  logic        core_hsel;

  natural_prd_core core (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (core_s_tvalid),
    .s_axis_tready (core_s_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (core_m_tdata),
    .m_axis_tvalid (core_m_tvalid),
    .m_axis_tready (core_m_tready),
    .m_axis_tlast  (core_m_tlast),
    .ahb_hsel      (core_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (core_hreadyout),
    .ahb_hrdata    (core_hrdata),
    .ahb_hresp     (core_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===================================================================
  // Port history
  // ===================================================================

  int          beats_out      = 0;
  int          tlasts_in      = 0;
  int          frame_beat     = 0;
  int          reset_cycles   = 0;
  int          held_cycles    = 0;
  logic        ready_delayed  = 1'b0;
  logic        bad_frame_end  = 1'b0;
  logic        second_offered = 1'b0;
  logic [11:0] data_addr      = '0;
  logic        data_read      = 1'b0;
  logic        await_first    = 1'b0;
  logic        first_delayed  = 1'b0;
  logic        record_delayed = 1'b0;
  logic        after_first    = 1'b0;
  int          bus_resets     = 0;
  int          bus_low        = 0;
  int          bus_last_low   = 0;
  int          bus_high       = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready)
      beats_out <= beats_out + 1;
    if (s_axis_tvalid && s_axis_tready) begin
      frame_beat <= s_axis_tlast ? 0 : frame_beat + 1;
      if (s_axis_tlast)
        tlasts_in <= tlasts_in + 1;
    end
    bad_frame_end  <= s_axis_tvalid && s_axis_tready && s_axis_tlast && frame_beat != 838;
    reset_cycles   <= rst_n ? 0 : reset_cycles + 1;
    held_cycles    <= m_axis_tvalid && !m_axis_tready ? held_cycles + 1 : 0;
    ready_delayed  <= core_s_tready;
    if (tlasts_in == 2 && core_m_tvalid)
      second_offered <= 1'b1;
    if (s_axis_tvalid && s_axis_tready && s_axis_tlast)
      await_first <= 1'b1;
    else if (await_first && core_m_tvalid && first_delayed)
      await_first <= 1'b0;
    first_delayed <= await_first && core_m_tvalid;
    record_delayed <= beats_out == 9 && core_m_tvalid;
    after_first    <= s_axis_tvalid && s_axis_tready && frame_beat == 0 && !s_axis_tlast;
  end

  always @(negedge hresetn)
    bus_resets <= bus_resets + 1;

  always @(posedge hclk) begin
    bus_low  <= hresetn ? 0 : bus_low + 1;
    bus_high <= hresetn ? bus_high + 1 : 0;
    if (!hresetn)
      bus_last_low <= bus_low + 1;
  end

  always @(posedge hclk)
    if (ahb_hready) begin
      data_addr <= ahb_haddr;
      data_read <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end

  // ===================================================================
  // Faults
  // ===================================================================

  always_comb begin
    s_axis_tready = core_s_tready;
    core_s_tvalid = s_axis_tvalid;
    m_axis_tdata  = core_m_tdata;
    m_axis_tvalid = core_m_tvalid;
    m_axis_tlast  = core_m_tlast;
    core_m_tready = m_axis_tready;
    ahb_hreadyout = core_hreadyout;
    ahb_hrdata    = core_hrdata;
    ahb_hresp     = core_hresp;
    core_hsel     = ahb_hsel;
    case (fault)
      "record_bit":
        if (beats_out == 9)
          m_axis_tdata = core_m_tdata ^ 64'h20;
      "slot_field":
        if (beats_out == 30)
          m_axis_tdata = core_m_tdata ^ (64'h1 << 56);
      "tlast":
        if (beats_out == 3)
          m_axis_tlast = !core_m_tlast;
      "drop_beat":
        if (beats_out == 6) begin
          m_axis_tvalid = 1'b0;
          core_m_tready = 1'b1;
        end
      "unstable":
        if (held_cycles >= 1)
          m_axis_tdata = core_m_tdata ^ 64'(held_cycles[0]);
      "ready_late": begin
        s_axis_tready = core_s_tready | ready_delayed;
        core_s_tvalid = s_axis_tvalid & core_s_tready;
      end
      "bad_frame_stall":
        if (bad_frame_end) begin
          s_axis_tready = 1'b0;
          core_s_tvalid = 1'b0;
        end
      "stuck_ready":
        if (tlasts_in >= 1)
          s_axis_tready = 1'b0;
      "valid_in_reset":
        if (!rst_n && reset_cycles >= 6 && reset_cycles < 10)
          m_axis_tvalid = 1'b1;
      "accept_in_reset":
        if (!rst_n && reset_cycles >= 6) begin
          s_axis_tready = 1'b1;
          core_s_tvalid = 1'b0;
        end
      "latency_skew":
        if (tlasts_in == 2 && core_m_tvalid && !second_offered) begin
          m_axis_tvalid = 1'b0;
          core_m_tready = 1'b0;
        end
      "error_short":
        if (core_hresp && !core_hreadyout)
          ahb_hresp = 1'b0;
      "occasions":
        if (data_read && data_addr == 12'h00C)
          ahb_hrdata = core_hrdata + 32'd1;
      "pending":
        if (data_read && data_addr == 12'h008)
          ahb_hrdata = core_hrdata & ~32'h1;
      "latency_shift":
        if (await_first && core_m_tvalid && !first_delayed) begin
          m_axis_tvalid = 1'b0;
          core_m_tready = 1'b0;
        end
      "ready_early":
        if (held_cycles >= 1000) begin
          s_axis_tready = 1'b1;
          core_s_tvalid = 1'b0;
        end
      "occasions_early":
        if (data_read && data_addr == 12'h00C && core_hrdata < 32'(beats_out / 24))
          ahb_hrdata = 32'(beats_out / 24);
      "counters_lost":
        if (data_read && data_addr == 12'h00C && bus_resets >= 2)
          ahb_hrdata = 32'h0;
      "reset_glitch":
        if (!rst_n && core_m_tvalid)
          m_axis_tdata = core_m_tdata ^ 64'h1;
      "window_flag":
        if (beats_out == 30)
          m_axis_tdata = core_m_tdata ^ (64'h1 << 59);
      "ready_gap":
        if (after_first) begin
          s_axis_tready = 1'b0;
          core_s_tvalid = 1'b0;
        end
      // transfers at the first four edges after a reset of nine cycles or
      // more never reach the core, whose HREADYOUT stays high
      "transfer_lost":
        if (hresetn && bus_high < 4 && bus_last_low >= 9)
          core_hsel = 1'b0;
      "record_late":
        if (beats_out == 9 && core_m_tvalid && !record_delayed) begin
          m_axis_tvalid = 1'b0;
          core_m_tready = 1'b0;
        end
      default: ;
    endcase
  end

  // ===================================================================
  // SRAM faults
  // ===================================================================

  // Each adds one request at a macro where the design leaves the port
  // idle, and the design overwrites or never uses what it touches, so the
  // records stay correct and only the SRAM checks can report it.
  int core_releases  = 0;
  int release_cycles = 0;
  int wb0_writes     = 0;
  int wb1_writes     = 0;
  bit sram_fault_set = 1'b0;

  always @(posedge rst_n)
    core_releases <= core_releases + 1;

  always @(posedge clk) begin
    release_cycles <= rst_n ? release_cycles + 1 : 0;
    if (core.u_wb0.macro_ce && core.u_wb0.macro_we)
      wb0_writes <= wb0_writes + 1;
    if (core.u_wb1.macro_ce && core.u_wb1.macro_we)
      wb1_writes <= wb1_writes + 1;
  end

  always @(negedge clk) begin
    case (fault)
      // a WB0 write 20 cycles after each core reset but the first
      "bank_write_in_reset":
        if (core_releases >= 2 && rst_n && release_cycles == 20) begin
          force core.u_wb0.macro_ce   = 1'b1;
          force core.u_wb0.macro_we   = 1'b1;
          force core.u_wb0.macro_addr = 8'h5A;
          @(negedge clk);
          release core.u_wb0.macro_ce;
          release core.u_wb0.macro_we;
          release core.u_wb0.macro_addr;
        end
      // a WB0 read among the correlator's writes
      "bank_stray_read":
        if (!sram_fault_set && wb0_writes == 100 && !core.u_wb0.macro_ce) begin
          sram_fault_set = 1'b1;
          force core.u_wb0.macro_ce = 1'b1;
          force core.u_wb0.macro_we = 1'b0;
          @(negedge clk);
          release core.u_wb0.macro_ce;
          release core.u_wb0.macro_we;
        end
      // a PB0 write in pass 3 of the first transform
      "profile_write_early":
        if (!sram_fault_set && wb1_writes == 300 && !core.g_pb[0].u_pb.macro_ce) begin
          sram_fault_set = 1'b1;
          force core.g_pb[0].u_pb.macro_ce   = 1'b1;
          force core.g_pb[0].u_pb.macro_we   = 1'b1;
          force core.g_pb[0].u_pb.macro_addr = 8'h33;
          @(negedge clk);
          release core.g_pb[0].u_pb.macro_ce;
          release core.g_pb[0].u_pb.macro_we;
          release core.g_pb[0].u_pb.macro_addr;
        end
      default: ;
    endcase
  end

endmodule
