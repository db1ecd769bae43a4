// =====================================================================
// reset_x_tb.sv   Control outputs known after reset from X
// =====================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_HCLKS = 16;
  localparam int CHECK_CLKS  = 400;

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;

  logic [127:0]  s_axis_tdata = 'x;
  logic          s_axis_tvalid = 'x;
  logic          s_axis_tlast = 'x;
  logic          m_axis_tready = 'x;
  logic          ahb_hsel = 'x;
  logic [11:0]   ahb_haddr = 'x;
  logic [1:0]    ahb_htrans = 'x;
  logic          ahb_hwrite = 'x;
  logic [2:0]    ahb_hsize = 'x;
  logic [2:0]    ahb_hburst = 'x;
  logic [3:0]    ahb_hprot = 'x;
  logic          ahb_hmastlock = 'x;
  logic [31:0]   ahb_hwdata = 'x;
  logic          ahb_hready_idle = 'x;
  logic          single_slave = 1'b0;
  wire           ahb_hready;
  logic          scan_en = 'x;
  logic          test_mode = 'x;
  logic [8:0]    scan_in = 'x;

  wire           s_axis_tready;
  wire  [63:0]   m_axis_tdata;
  wire           m_axis_tvalid;
  wire           m_axis_tlast;
  wire           ahb_hreadyout;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hresp;
  wire  [8:0]    scan_out;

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
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // With one slave on the bus, HREADY is its own HREADYOUT once the
  // master leaves reset.
  assign ahb_hready = single_slave ? ahb_hreadyout : ahb_hready_idle;

  // ---------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------

  always #0.4705 clk = ~clk;
  always #1.0 hclk = ~hclk;

  // ---------------------------------------------------------------------
  // Output samples
  // ---------------------------------------------------------------------

  // Outputs are sampled at the falling edge of their clock, once both
  // reset ports have been released.
  bit checking = 1'b0;
  int core_samples = 0;
  int bus_samples = 0;
  int unknowns = 0;

  int    unknown_count [string];
  real   first_unknown [string];
  real   last_unknown [string];

  task automatic sample(string name, logic value);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
    end
    if ($isunknown(value)) begin
      if (unknown_count[name] == 0) begin
        first_unknown[name] = $realtime;
      end
      last_unknown[name] = $realtime;
      unknown_count[name]++;
      unknowns++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      sample("s_axis_tready", s_axis_tready);
      sample("m_axis_tvalid", m_axis_tvalid);
      sample("m_axis_tlast", m_axis_tlast);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      bus_samples++;
      sample("ahb_hreadyout", ahb_hreadyout);
      sample("ahb_hresp", ahb_hresp);
    end
  end

  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------

  logic [31:0] read_data;
  bit          read_done = 1'b0;
  bit          bus_stalled = 1'b0;

  // A transfer phase ends at the first rising edge with HREADY high.
  task automatic wait_ready();
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(posedge hclk);
      if (ahb_hready === 1'b1) return;
    end
    bus_stalled = 1'b1;
    $display("RESETX TIMEOUT no HREADY within 64 hclk cycles");
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Both resets asserted, every other input X. With +protocol_reset
    // the test pins are low and the handshakes take the values that the
    // protocols require during reset (TVALID low, HTRANS IDLE), with
    // HSEL low and HREADY high. Data, address and attributes stay X.
    if ($test$plusargs("protocol_reset")) begin
      scan_en = 1'b0;
      test_mode = 1'b0;
      s_axis_tvalid = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hready_idle = 1'b1;
    end
    repeat (RESET_HCLKS) @(posedge hclk);

    // Mode pins and handshakes take their idle values as the resets are
    // released. Data, address and attributes stay X.
    @(negedge hclk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    ahb_hsel = 1'b0;
    single_slave = 1'b1;
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // One read of ID once the bus reset has ended
    repeat (12) @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h000;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    wait_ready();
    #0.1;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 'x;
    ahb_hwrite = 'x;
    ahb_hsize = 'x;
    wait_ready();
    read_data = ahb_hrdata;
    read_done = 1'b1;
    $display("RESETX READ ID %h", read_data);

    repeat (CHECK_CLKS) @(posedge clk);
    $display("RESETX SAMPLES clk %0d hclk %0d", core_samples, bus_samples);
    foreach (unknown_count[name]) begin
      if (unknown_count[name] == 0) begin
        $display("RESETX OUTPUT %s known", name);
      end else begin
        $display("RESETX OUTPUT %s unknown %0d times from %0t to %0t", name, unknown_count[name],
                 first_unknown[name], last_unknown[name]);
      end
    end
    $display("RESETX UNKNOWNS %0d", unknowns);
    if (unknowns == 0 && read_done && !bus_stalled && core_samples > 0 && bus_samples > 0) begin
      $display("RESETX PASS");
    end else begin
      $error("RESETX FAIL");
    end
    $finish;
  end

endmodule
