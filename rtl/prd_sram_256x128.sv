// =====================================================================
// prd_sram_256x128.sv   SRAM wrapper with registered ports
// =====================================================================

module prd_sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // -------------------------------------------------------------------
  // Macro inputs
  // -------------------------------------------------------------------

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 1'b0;
    end else begin
      macro_ce <= req;
    end
  end

  // The other inputs load on a clock gated by the request, which keeps
  // the port multiplexer in front of them free of a hold path.
  logic input_enable;
  logic input_clk;

  assign input_enable = req || rst;

  prd_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (input_enable),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    macro_we    <= we;
    macro_addr  <= addr;
    macro_wdata <= wdata;
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // -------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------

  // The read data register sits on its own gated clock, so the macro
  // output reaches its D pins with no hold multiplexer in the way.
  logic read_at_macro;
  logic rdata_enable;
  logic rdata_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_at_macro <= 1'b0;
    end else begin
      read_at_macro <= macro_ce && !macro_we;
    end
  end

  assign rdata_enable = read_at_macro || rst;

  prd_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_enable),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= macro_rdata;
  end

endmodule
