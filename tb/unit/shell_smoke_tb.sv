// =====================================================================
// shell_smoke_tb.sv   Smoke testbench of the top level and bus
// =====================================================================

`timescale 1ns/1ps

module shell_smoke_tb;

  // -------------------------------------------------------------------
  // Clocks and ports
  // -------------------------------------------------------------------

  localparam real HCLK_PERIOD = 2.0;
  localparam logic [31:0] ID_VALUE = 32'h5052_4431;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [8:0]   scan_out;
  logic         other_wait = 1'b0;

  // A second slave on the bus can hold HREADY low.
  assign ahb_hready = ahb_hreadyout && !other_wait;

  real clk_period = 0.941;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = !clk;
    end
  end

  initial begin
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = !hclk;
    end
  end

  natural_prd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------
  // Checks and counters
  // -------------------------------------------------------------------

  int  failures = 0;
  int  checks = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("MISMATCH at %0.1f ns: %s", $realtime, what);
    end
  endfunction

  // While another slave holds HREADY low, this one has no data phase and
  // must not start one.
  always @(negedge hclk) begin
    if (other_wait && !ahb_hreadyout) begin
      expect_true(1'b0, "address phase taken while HREADY was low");
    end
  end

  // Scan outputs stay low until the chains are stitched.
  always @(negedge clk) begin
    if (scan_out !== 9'd0) begin
      expect_true(1'b0, "scan_out not tied low");
    end
  end

  // -------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------

  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CTRL         = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] OCCASIONS    = 12'h00C;
  localparam logic [11:0] FRAME_ERRORS = 12'h010;
  localparam logic [11:0] GLOBAL       = 12'h014;
  localparam logic [11:0] K_AB         = 12'h018;
  localparam logic [11:0] K_CD         = 12'h01C;
  localparam logic [11:0] K_E          = 12'h020;

  localparam logic [31:0] GLOBAL_RESET = 32'h0000_0701;
  localparam logic [31:0] K_AB_RESET   = 32'h0120_00C0;
  localparam logic [31:0] K_CD_RESET   = 32'h00D0_02E0;
  localparam logic [31:0] K_E_RESET    = 32'h0000_00E6;
  localparam logic [31:0] ROOT_RESET   = 32'h000D_0001;

  function automatic logic [11:0] root_address(input int r);
    return 12'h040 + 12'(8 * r);
  endfunction

  function automatic logic [11:0] preamble_address(input int r);
    return 12'h044 + 12'(8 * r);
  endfunction

  // -------------------------------------------------------------------
  // AHB-Lite master
  // -------------------------------------------------------------------

  // Transfers in the list run pipelined: the address phase of one
  // overlaps the data phase of the one before.
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [31:0] rdata;
    bit          error;
  } transfer_t;

  transfer_t bus_list[$];

  task automatic bus_run(input bit immediate = 1'b0);
    int issued = 0;
    int completed = 0;
    int data_index = -1;
    int cycles = 0;
    int count = bus_list.size();
    bit ready;
    while (completed < count) begin
      if (!immediate || cycles > 0) begin
        @(negedge hclk);
      end
      if (issued < count) begin
        ahb_hsel   = 1'b1;
        ahb_haddr  = bus_list[issued].addr;
        ahb_htrans = 2'b10;
        ahb_hwrite = bus_list[issued].write;
        ahb_hsize  = bus_list[issued].size;
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
      end
      if (data_index >= 0) begin
        ahb_hwdata = bus_list[data_index].wdata;
      end
      ready = ahb_hready;
      if (data_index >= 0 && ready) begin
        bus_list[data_index].rdata = ahb_hrdata;
        bus_list[data_index].error = ahb_hresp;
        completed++;
        data_index = -1;
      end
      if (ready && issued < count) begin
        data_index = issued;
        issued++;
      end
      cycles++;
      if (cycles > 4000) begin
        $display("MISMATCH: bus transfer never completed");
        failures++;
        break;
      end
    end
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic bus_add(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size);
    transfer_t item;
    item.write = write;
    item.addr  = addr;
    item.wdata = wdata;
    item.size  = size;
    item.rdata = '0;
    item.error = 1'b0;
    bus_list.push_back(item);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input bit error_expected,
                           input bit immediate = 1'b0);
    bus_list.delete();
    bus_add(1'b1, addr, data, 3'd2);
    bus_run(immediate);
    expect_true(bus_list[0].error == error_expected,
                $sformatf("write 0x%03x = 0x%08x: response %0d, expected %0d", addr, data, bus_list[0].error, error_expected));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, input bit immediate = 1'b0);
    bus_list.delete();
    bus_add(1'b0, addr, '0, 3'd2);
    bus_run(immediate);
    expect_true(!bus_list[0].error, $sformatf("read 0x%03x got ERROR", addr));
    data = bus_list[0].rdata;
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected, input bit immediate = 1'b0);
    logic [31:0] data;
    read_reg(addr, data, immediate);
    expect_true(data === expected, $sformatf("read 0x%03x = 0x%08x, expected 0x%08x", addr, data, expected));
  endtask

  task automatic wait_commit_taken();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_reg(STATUS, status);
      polls++;
    end while (status[0] && polls < 20000);
    expect_true(!status[0], "commit never taken");
    expect_true(status[1], "core not configured after a commit");
  endtask

  // Waits for BUSY low, then for the counters to reach the bus side.
  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_reg(STATUS, status);
      polls++;
    end while (status[2] && polls < 100000);
    expect_true(!status[2], "engine still busy");
    repeat (40) @(negedge hclk);
  endtask

  // -------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------

  task automatic core_reset(input int cycles);
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic bus_reset(input int cycles);
    @(negedge hclk);
    #(HCLK_PERIOD / 4.0);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    #(HCLK_PERIOD / 4.0);
    hresetn = 1'b1;
  endtask

  // -------------------------------------------------------------------
  // Sample stream
  // -------------------------------------------------------------------

  logic [127:0] beats [0:838];
  longint       last_beat_cycle = 0;
  bit           gaps = 1'b0;

  task automatic fill_random(input int seed);
    int unsigned state = seed;
    for (int k = 0; k < 839; k++) begin
      for (int w = 0; w < 4; w++) begin
        state = state * 1664525 + 1013904223;
        beats[k][32*w +: 32] = state;
      end
    end
  endtask

  // Sends beats 0 to length-1 (wrapping), with tlast on the last one
  // when last is set. Returns when the last beat has been accepted.
  task automatic send_frame(input int length, input bit last);
    int k = 0;
    int waited = 0;
    while (k < length) begin
      @(negedge clk);
      if (gaps && ($urandom_range(3) == 0)) begin
        s_axis_tvalid = 1'b0;
        continue;
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = beats[k % 839];
      s_axis_tlast  = last && (k == length - 1);
      if (s_axis_tready) begin
        if (s_axis_tlast) begin
          last_beat_cycle = cycle;
        end
        k++;
        waited = 0;
      end else begin
        waited++;
        if (waited > 200000) begin
          expect_true(1'b0, "s_axis_tready never rose");
          break;
        end
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
  endtask

  // After a frame of 839 beats the port stays closed while the
  // occasion runs, which is far longer than the window watched here. A
  // core reset drops the occasion.
  int     frame_beats = 0;
  longint closed_until = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      closed_until = 0;
      frame_beats  = 0;
    end
    if (s_axis_tready && cycle < closed_until) begin
      expect_true(1'b0, "s_axis_tready high right after a complete frame");
    end
    if (s_axis_tvalid && s_axis_tready) begin
      frame_beats++;
      if (s_axis_tlast) begin
        if (frame_beats == 839) begin
          closed_until = cycle + 2000;
        end
        frame_beats = 0;
      end
    end
  end

  task automatic wait_port_open(input int limit);
    int waited = 0;
    while (!s_axis_tready && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    expect_true(s_axis_tready, "s_axis_tready did not rise");
  endtask

  // -------------------------------------------------------------------
  // Detection stream
  // -------------------------------------------------------------------

  logic [63:0] received [$];
  bit          received_last [$];
  longint      first_valid_cycle = -1;
  bit          random_ready = 1'b0;
  bit          forbid_output = 1'b0;

  always @(posedge clk) begin
    #(clk_period / 8.0);
    if (random_ready) begin
      m_axis_tready = ($urandom_range(2) != 0);
    end
  end

  always @(negedge clk) begin
    if (m_axis_tvalid && first_valid_cycle < 0) begin
      first_valid_cycle = cycle;
    end
    if (m_axis_tvalid && forbid_output) begin
      expect_true(1'b0, "record beat offered during or after a core reset");
    end
    if (m_axis_tvalid && m_axis_tready) begin
      received.push_back(m_axis_tdata);
      received_last.push_back(m_axis_tlast);
    end
  end

  task automatic wait_records(input int beats_expected, input int limit);
    int waited = 0;
    while (received.size() < beats_expected && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    expect_true(received.size() == beats_expected,
                $sformatf("%0d record beats received, expected %0d", received.size(), beats_expected));
  endtask

  // Fields that every record carries, whatever the data.
  task automatic check_record_fields(input int roots, input logic [7:0] tag);
    for (int b = 0; b < received.size(); b++) begin
      expect_true(received_last[b] == (b % 3 == 2), $sformatf("tlast wrong on beat %0d", b));
      if (b % 3 == 0) begin
        expect_true(received[b][58:56] == 3'(b / 24), $sformatf("root slot wrong in record %0d", b / 3));
        expect_true(received[b][55:53] == 3'((b / 3) % 8), $sformatf("iteration wrong in record %0d", b / 3));
        expect_true(received[b][46:39] == tag, $sformatf("configuration tag 0x%02x in record %0d, expected 0x%02x",
                                                         received[b][46:39], b / 3, tag));
      end
    end
    expect_true(received.size() == 24 * roots, "record count");
  endtask

  function automatic void clear_records();
    received.delete();
    received_last.delete();
    first_valid_cycle = -1;
  endfunction

  // -------------------------------------------------------------------
  // Configuration
  // -------------------------------------------------------------------

  task automatic configure(input int roots, input logic [7:0] tag);
    write_reg(GLOBAL, {8'd0, tag, 4'd0, 4'd7, 4'd0, 4'(roots)}, 1'b0);
    for (int r = 0; r < roots; r++) begin
      write_reg(root_address(r), {6'd0, 10'd46, 3'd0, 1'b1, 2'd0, 10'(129 + 100 * r)}, 1'b0);
      write_reg(preamble_address(r), 32'(8 * r), 1'b0);
    end
    write_reg(CTRL, 32'd1, 1'b0);
    wait_commit_taken();
  endtask

  // -------------------------------------------------------------------
  // Test: registers
  // -------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] data;

    // reset values
    check_reg(ID, ID_VALUE);
    check_reg(CTRL, 32'd0);
    check_reg(STATUS, 32'd0);
    check_reg(OCCASIONS, 32'd0);
    check_reg(FRAME_ERRORS, 32'd0);
    check_reg(GLOBAL, GLOBAL_RESET);
    check_reg(K_AB, K_AB_RESET);
    check_reg(K_CD, K_CD_RESET);
    check_reg(K_E, K_E_RESET);
    for (int r = 0; r < 8; r++) begin
      check_reg(root_address(r), ROOT_RESET);
      check_reg(preamble_address(r), 32'd0);
    end

    // unmapped reads and writes
    check_reg(12'h024, 32'd0);
    check_reg(12'h03C, 32'd0);
    check_reg(12'h080, 32'd0);
    check_reg(12'hFFC, 32'd0);
    write_reg(12'h024, 32'hFFFF_FFFF, 1'b1);
    write_reg(12'h080, 32'h1, 1'b1);

    // read-only registers
    write_reg(ID, 32'h0, 1'b1);
    write_reg(STATUS, 32'h7, 1'b1);
    write_reg(OCCASIONS, 32'h5, 1'b1);
    write_reg(FRAME_ERRORS, 32'h5, 1'b1);
    check_reg(ID, ID_VALUE);
    check_reg(STATUS, 32'd0);

    // sizes and alignment
    bus_list.delete();
    bus_add(1'b0, ID, '0, 3'd1);
    bus_add(1'b0, ID, '0, 3'd0);
    bus_add(1'b1, GLOBAL, 32'h0000_0302, 3'd1);
    bus_add(1'b1, GLOBAL, 32'h0000_0302, 3'd3);
    bus_add(1'b1, 12'h016, 32'h0000_0302, 3'd2);
    bus_add(1'b0, 12'h01A, '0, 3'd2);
    bus_run();
    foreach (bus_list[i]) begin
      expect_true(bus_list[i].error, $sformatf("size or alignment case %0d not refused", i));
    end
    check_reg(GLOBAL, GLOBAL_RESET);

    // field ranges
    write_reg(GLOBAL, 32'h0000_0700, 1'b1);
    write_reg(GLOBAL, 32'h0000_0709, 1'b1);
    write_reg(GLOBAL, 32'h0000_000F, 1'b1);
    write_reg(GLOBAL, 32'h0000_0001, 1'b1);
    write_reg(root_address(0), {6'd0, 10'd13, 6'd0, 10'd0}, 1'b1);
    write_reg(root_address(0), {6'd0, 10'd13, 6'd0, 10'd839}, 1'b1);
    write_reg(root_address(0), {6'd0, 10'd1, 6'd0, 10'd5}, 1'b1);
    write_reg(root_address(0), {6'd0, 10'd840, 6'd0, 10'd5}, 1'b1);
    check_reg(GLOBAL, GLOBAL_RESET);
    check_reg(root_address(0), ROOT_RESET);

    // limits and read-back of every field
    write_reg(GLOBAL, 32'hFF5A_FF08, 1'b0);
    check_reg(GLOBAL, 32'h005A_0F08);
    write_reg(GLOBAL, 32'h0000_0101, 1'b0);
    check_reg(GLOBAL, 32'h0000_0101);
    write_reg(K_AB, 32'hFABC_F123, 1'b0);
    check_reg(K_AB, 32'h0ABC_0123);
    write_reg(K_CD, 32'h0FFF_0FFF, 1'b0);
    check_reg(K_CD, 32'h0FFF_0FFF);
    write_reg(K_E, 32'hFFFF_FF81, 1'b0);
    check_reg(K_E, 32'h0000_0081);
    for (int r = 0; r < 8; r++) begin
      logic [9:0] u_value;
      logic [9:0] n_cs_value;
      u_value    = (r % 2 == 0) ? 10'd838 : 10'(1 + r);
      n_cs_value = (r % 2 == 0) ? 10'd2 : 10'd839;
      write_reg(root_address(r), {6'h3F, n_cs_value, 3'h7, 1'(r % 2), 2'h3, u_value}, 1'b0);
      write_reg(preamble_address(r), 32'hFFFF_FFC0 | 32'(r * 7), 1'b0);
    end
    for (int r = 0; r < 8; r++) begin
      logic [9:0] u_value;
      logic [9:0] n_cs_value;
      u_value    = (r % 2 == 0) ? 10'd838 : 10'(1 + r);
      n_cs_value = (r % 2 == 0) ? 10'd2 : 10'd839;
      check_reg(root_address(r), {6'd0, n_cs_value, 3'd0, 1'(r % 2), 2'd0, u_value});
      check_reg(preamble_address(r), 32'(r * 7));
    end

    // pipelined transfers, and an address phase held by another slave
    bus_list.delete();
    bus_add(1'b1, K_E, 32'h11, 3'd2);
    bus_add(1'b1, K_AB, 32'h0022_0033, 3'd2);
    bus_add(1'b0, K_E, '0, 3'd2);
    bus_add(1'b1, 12'h024, 32'h1, 3'd2);
    bus_add(1'b0, K_AB, '0, 3'd2);
    bus_run();
    expect_true(!bus_list[0].error && !bus_list[1].error && !bus_list[2].error && !bus_list[4].error,
                "pipelined transfers refused");
    expect_true(bus_list[3].error, "pipelined unmapped write not refused");
    expect_true(bus_list[2].rdata == 32'h11, "pipelined read of K_E");
    expect_true(bus_list[4].rdata == 32'h0022_0033, "pipelined read of K_AB");

    @(negedge hclk);
    other_wait = 1'b1;
    fork
      begin
        repeat (4) @(negedge hclk);
        other_wait = 1'b0;
      end
      begin
        write_reg(K_E, 32'h12, 1'b0);
      end
    join
    check_reg(K_E, 32'h12);

    // commit, and writes right behind it
    write_reg(GLOBAL, 32'h0042_0701, 1'b0);
    bus_list.delete();
    bus_add(1'b1, CTRL, 32'd1, 3'd2);
    bus_add(1'b0, STATUS, '0, 3'd2);
    bus_add(1'b1, GLOBAL, 32'h0043_0701, 3'd2);
    bus_run();
    expect_true(!bus_list[0].error, "commit refused");
    expect_true(bus_list[1].rdata[0], "COMMIT_PENDING low right after a commit");
    expect_true(bus_list[2].error, "staging write right after a commit not refused");
    wait_commit_taken();
    check_reg(GLOBAL, 32'h0042_0701);
    write_reg(CTRL, 32'd0, 1'b0);
    read_reg(STATUS, data);
    expect_true(data == 32'h2, $sformatf("STATUS 0x%08x after a commit", data));
    write_reg(GLOBAL, 32'h0043_0701, 1'b0);
    check_reg(GLOBAL, 32'h0043_0701);
    write_reg(CTRL, 32'd1, 1'b0);
    wait_commit_taken();
  endtask

  // -------------------------------------------------------------------
  // Test: frames
  // -------------------------------------------------------------------

  task automatic test_frames();
    logic [31:0] data;
    fill_random(7);
    configure(1, 8'h51);
    wait_port_open(1000);

    // short frame, long frame, and a frame whose tlast comes late
    send_frame(100, 1'b1);
    repeat (5) @(negedge clk);
    expect_true(s_axis_tready, "s_axis_tready fell after a short frame");
    send_frame(900, 1'b1);
    send_frame(840, 1'b1);
    wait_idle();
    check_reg(FRAME_ERRORS, 32'd3);
    check_reg(OCCASIONS, 32'd0);
    expect_true(received.size() == 0, "records sent for a discarded frame");

    // good frame, with gaps in tvalid
    gaps = 1'b1;
    send_frame(839, 1'b1);
    gaps = 1'b0;
    expect_true(!s_axis_tready, "s_axis_tready high in the cycle after tlast");
    repeat (10) @(negedge hclk);
    read_reg(STATUS, data);
    expect_true(data[2], "BUSY low during an occasion");

    // a commit during the occasion waits for its end, and refuses
    // staging writes and commits meanwhile
    write_reg(GLOBAL, 32'h0052_0701, 1'b0);
    write_reg(CTRL, 32'd1, 1'b0);
    read_reg(STATUS, data);
    expect_true(data[0], "commit taken during an occasion");
    write_reg(GLOBAL, 32'h0053_0701, 1'b1);
    write_reg(root_address(5), 32'h000D_0002, 1'b1);
    write_reg(preamble_address(0), 32'h0000_0001, 1'b1);
    write_reg(K_E, 32'h0000_0001, 1'b1);
    write_reg(CTRL, 32'd1, 1'b1);
    write_reg(CTRL, 32'd0, 1'b0);
    check_reg(GLOBAL, 32'h0052_0701);
    expect_true(!s_axis_tready, "s_axis_tready high during an occasion");
    wait_records(24, 200000);
    check_record_fields(1, 8'h51);
    wait_commit_taken();
    wait_port_open(2000);
    clear_records();
    send_frame(839, 1'b1);
    wait_records(24, 200000);
    check_record_fields(1, 8'h52);
    wait_idle();
    check_reg(OCCASIONS, 32'd2);
    check_reg(FRAME_ERRORS, 32'd3);

    // a commit while idle closes the port until it is taken
    write_reg(CTRL, 32'd1, 1'b0);
    wait_commit_taken();
    wait_port_open(2000);

    // a commit during the reception of a frame lets the frame finish and
    // is taken after its occasion
    write_reg(GLOBAL, 32'h0054_0701, 1'b0);
    clear_records();
    gaps = 1'b1;
    fork
      send_frame(839, 1'b1);
      begin
        repeat (300) @(negedge clk);
        write_reg(CTRL, 32'd1, 1'b0);
      end
    join
    gaps = 1'b0;
    wait_records(24, 200000);
    check_record_fields(1, 8'h52);
    wait_commit_taken();
    clear_records();
    wait_port_open(2000);
    send_frame(839, 1'b1);
    wait_records(24, 200000);
    check_record_fields(1, 8'h54);
  endtask

  // -------------------------------------------------------------------
  // Test: occasions and latency
  // -------------------------------------------------------------------

  task automatic test_occasions();
    longint latency [3];
    fill_random(11);
    configure(2, 8'h61);
    for (int n = 0; n < 3; n++) begin
      clear_records();
      wait_port_open(200000);
      send_frame(839, 1'b1);
      wait_records(48, 400000);
      latency[n] = first_valid_cycle - last_beat_cycle;
      check_record_fields(2, 8'h61);
      $display("occasion %0d: 2 roots, latency %0d cycles", n, latency[n]);
    end
    expect_true(latency[0] == latency[1] && latency[1] == latency[2], "latency differs between occasions");

    // a sink that stalls for several iterations, so that the FIFO fills
    // and the engine holds at an iteration boundary
    clear_records();
    wait_port_open(200000);
    m_axis_tready = 1'b0;
    send_frame(839, 1'b1);
    wait (m_axis_tvalid == 1'b1);
    repeat (6000) @(negedge clk);
    m_axis_tready = 1'b1;
    wait_records(48, 800000);
    check_record_fields(2, 8'h61);

    // random back-pressure on the detection stream
    random_ready = 1'b1;
    clear_records();
    wait_port_open(200000);
    send_frame(839, 1'b1);
    wait_records(48, 800000);
    check_record_fields(2, 8'h61);
    random_ready = 1'b0;
    m_axis_tready = 1'b1;
  endtask

  // -------------------------------------------------------------------
  // Test: one case from the reference model
  // -------------------------------------------------------------------

  task automatic test_case(input string name);
    logic [47:0] writes [0:63];
    logic [63:0] expected [0:191];
    int          roots;
    int          count;
    logic [7:0]  tag;

    for (int i = 0; i < 64; i++) begin
      writes[i] = '1;
    end
    $readmemh({name, ".regs.hex"}, writes);
    $readmemh({name, ".in.hex"}, beats);
    roots = 1;
    tag = 8'd0;
    for (int i = 0; i < 64 && writes[i] != 48'hFFFF_0000_0000; i++) begin
      write_reg(writes[i][43:32], writes[i][31:0], 1'b0);
      if (writes[i][43:32] == GLOBAL) begin
        roots = int'(writes[i][3:0]);
        tag   = writes[i][23:16];
      end
    end
    count = 24 * roots;
    for (int i = 0; i < 192; i++) begin
      expected[i] = 'x;
    end
    $readmemh({name, ".out.hex"}, expected);
    write_reg(CTRL, 32'd1, 1'b0);
    wait_commit_taken();

    for (int n = 0; n < 2; n++) begin
      clear_records();
      wait_port_open(200000);
      send_frame(839, 1'b1);
      wait_records(count, 200000 * roots);
      check_record_fields(roots, tag);
      for (int b = 0; b < received.size() && b < count; b++) begin
        expect_true(received[b] === expected[b],
                    $sformatf("record %0d beat %0d: 0x%016x, expected 0x%016x", b / 3, b % 3, received[b], expected[b]));
      end
      $display("case %s: %0d roots, latency %0d cycles", name, roots, first_valid_cycle - last_beat_cycle);
    end
  endtask

  // -------------------------------------------------------------------
  // Test: resets
  // -------------------------------------------------------------------

  task automatic test_bus_reset();
    logic [31:0] data;
    write_reg(GLOBAL, 32'h00AB_0302, 1'b0);
    write_reg(K_E, 32'h44, 1'b0);

    // A write offered in the cycle hresetn rises waits, then lands.
    fork
      bus_reset(3);
      begin
        @(posedge hresetn);
        write_reg(K_E, 32'h55, 1'b0, 1'b1);
      end
    join
    check_reg(K_E, 32'h55);
    check_reg(GLOBAL, GLOBAL_RESET);

    // A read offered in the cycle hresetn rises.
    fork
      bus_reset(2);
      begin
        @(posedge hresetn);
        check_reg(K_E, K_E_RESET, 1'b1);
      end
    join

    // A data phase still waiting when hresetn falls is dropped, and the
    // write data driven afterwards never lands.
    fork
      bus_reset(2);
      begin
        @(posedge hresetn);
        @(negedge hclk);
        ahb_hsel   = 1'b1;
        ahb_haddr  = GLOBAL;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hsize  = 3'd2;
        @(negedge hclk);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = 32'h0011_0201;
        repeat (3) @(negedge hclk);
        expect_true(!ahb_hreadyout, "no wait state after a bus reset");
      end
    join
    bus_reset(3);
    ahb_hwdata = 32'h00EE_0F08;
    repeat (30) @(negedge hclk);
    expect_true(ahb_hreadyout, "HREADYOUT low with no transfer");
    check_reg(GLOBAL, GLOBAL_RESET);

    // A data phase that has waited longer in reset than any transfer
    // from after the release could is dropped. This is what clears a
    // data phase left by power-up, and no master offers one this way.
    fork
      bus_reset(20);
      begin
        repeat (6) @(negedge hclk);
        ahb_hsel   = 1'b1;
        ahb_haddr  = K_E;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        @(negedge hclk);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = 32'h77;
      end
    join
    repeat (30) @(negedge hclk);
    check_reg(K_E, K_E_RESET);
    read_reg(STATUS, data);
    expect_true(data[0] == 1'b0, "COMMIT_PENDING after a bus reset");
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int          offsets [5] = '{500, 2500, 6000, 20000, -1};
    fill_random(23);
    configure(1, 8'h71);
    wait_port_open(1000);
    send_frame(100, 1'b1);

    foreach (offsets[i]) begin
      clear_records();
      wait_port_open(200000);
      m_axis_tready = (offsets[i] >= 0);
      send_frame(839, 1'b1);
      if (offsets[i] >= 0) begin
        repeat (offsets[i]) @(negedge clk);
      end else begin
        // records held by the sink until the engine stops
        wait (m_axis_tvalid == 1'b1);
        repeat (3000) @(negedge clk);
      end
      // the internal reset asserts within three cycles of the port
      fork
        core_reset(4);
        begin
          @(negedge rst_n);
          repeat (3) @(negedge clk);
          forbid_output = 1'b1;
        end
      join
      @(negedge clk);
      expect_true(!s_axis_tready, "s_axis_tready high in the first cycle after rst_n");
      m_axis_tready = 1'b1;
      repeat (200) @(negedge clk);
      expect_true(!s_axis_tready, "s_axis_tready high after a core reset, before a commit");
      forbid_output = 1'b0;
      repeat (40) @(negedge hclk);
      read_reg(STATUS, data);
      expect_true(data == 32'd0, $sformatf("STATUS 0x%08x after a core reset", data));
      check_reg(FRAME_ERRORS, 32'd0);
      check_reg(OCCASIONS, 32'd0);
      check_reg(GLOBAL, 32'h0071_0701);
      write_reg(CTRL, 32'd1, 1'b0);
      wait_commit_taken();
    end

    // the core runs normally afterwards
    clear_records();
    wait_port_open(1000);
    send_frame(839, 1'b1);
    wait_records(24, 200000);
    check_record_fields(1, 8'h71);
  endtask

  task automatic test_bus_reset_during_occasion();
    logic [31:0] data;
    logic [7:0]  tag;
    fill_random(31);
    configure(1, 8'h81);

    // the core finishes its occasion through a bus reset
    clear_records();
    wait_port_open(1000);
    send_frame(839, 1'b1);
    repeat (200) @(negedge clk);
    bus_reset(2);
    wait_records(24, 200000);
    check_record_fields(1, 8'h81);
    read_reg(STATUS, data);
    expect_true(data[1], "core configuration lost on a bus reset");
    check_reg(GLOBAL, GLOBAL_RESET);

    // The counters live in the core, so a read in the first cycle after
    // a bus reset still returns them.
    wait_idle();
    read_reg(OCCASIONS, data);
    expect_true(data != 32'd0, "no occasion counted");
    fork
      bus_reset(2);
      begin
        @(posedge hresetn);
        check_reg(OCCASIONS, data, 1'b1);
      end
    join

    // bus resets around a pending commit: the next occasion runs with
    // one whole configuration or the other
    for (int offset = 0; offset < 6; offset++) begin
      configure(1, 8'h82);
      clear_records();
      wait_port_open(1000);
      send_frame(839, 1'b1);
      write_reg(GLOBAL, 32'h0083_0701, 1'b0);
      write_reg(CTRL, 32'd1, 1'b0);
      wait_records(24, 200000);
      do begin
        read_reg(STATUS, data);
      end while (data[2]);
      repeat (offset) @(negedge hclk);
      bus_reset(1);
      repeat (60) @(negedge hclk);
      read_reg(STATUS, data);
      expect_true(!data[0], "commit still pending after a bus reset");
      clear_records();
      wait_port_open(2000);
      send_frame(839, 1'b1);
      wait_records(24, 200000);
      tag = received[0][46:39];
      expect_true(tag == 8'h82 || tag == 8'h83, $sformatf("tag 0x%02x after a bus reset", tag));
      check_record_fields(1, tag);
    end
  endtask

  // -------------------------------------------------------------------
  // Main
  // -------------------------------------------------------------------

  initial begin
    static string  test;
    static string  case_name;
    static longint limit_ns = 20000000;

    if (!$value$plusargs("test=%s", test)) begin
      test = "registers";
    end
    void'($value$plusargs("limit_ns=%d", limit_ns));

    fork
      begin
        #(limit_ns * 1.0);
        $display("MISMATCH: watchdog after %0d ns", limit_ns);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    #(HCLK_PERIOD * 3.3);
    hresetn = 1'b1;
    #(clk_period * 2.7);
    rst_n = 1'b1;
    repeat (30) @(negedge hclk);
    expect_true(!$isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp, ahb_hrdata}),
                "control output unknown after reset");

    case (test)
      "registers": test_registers();
      "frames":    test_frames();
      "occasions": test_occasions();
      "resets": begin
        test_bus_reset();
        test_core_reset();
        test_bus_reset_during_occasion();
      end
      "case": begin
        if (!$value$plusargs("case=%s", case_name)) begin
          expect_true(1'b0, "no +case given");
        end else begin
          test_case(case_name);
        end
      end
      default: expect_true(1'b0, {"unknown test ", test});
    endcase

    $display("%0d checks, %0d mismatches", checks, failures);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
