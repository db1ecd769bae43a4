// =====================================================================
// scan_shift_tb.sv   Scan shift through all nine chains
// =====================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS   = 9;
  localparam int MAX_BITS = 8192;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  wire          s_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  natural_prd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (128'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b0),
    .ahb_hburst    (3'b0),
    .ahb_hprot     (4'b0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------
  // Shift clocks
  // ---------------------------------------------------------------------

  // Both clocks run at 10 ns and in phase, as in the shift mode.
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  // ---------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------

  // Each chain gets its own pseudo-random sequence, so that a wrong
  // length, a swapped chain or a stuck output cannot match by chance.
  logic [31:0] state [CHAINS];
  string       shifted [CHAINS];
  string       seen [CHAINS];
  int          cycles;

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_BITS) begin
      $display("SCAN ERROR no valid +cycles");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
      shifted[chain] = "";
      seen[chain] = "";
    end

    // Reset through the test-mode bypass
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(negedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        shifted[chain] = {shifted[chain], $sformatf("%b", state[chain][0])};
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain] = {seen[chain], $sformatf("%b", scan_out[chain])};
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN IN %0d %s", chain, shifted[chain]);
      $display("SCAN OUT %0d %s", chain, seen[chain]);
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
