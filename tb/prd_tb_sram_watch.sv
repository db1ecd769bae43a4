// =====================================================================
// prd_tb_sram_watch.sv   SRAM request probe of the testbench
// =====================================================================

`timescale 1ns/1ps

// Bound into every SRAM wrapper by the bench runner. It reaches inside
// the design, which the sign-off bench must not, so it stays out of the
// bench files of design.json.
module prd_tb_sram_watch (
  input logic       clk,
  input logic       ce,
  input logic       we,
  input logic [7:0] addr
);

  int bank;

  initial
    bank = natural_prd_tb.sram_probe_bound($sformatf("%m"));

  // Sampled 20 ps after the falling edge like every other output, so the
  // request seen is the one that the next rising edge takes.
  always @(negedge clk) begin
    #0.02;
    if (ce === 1'b1)
      natural_prd_tb.sram_access(bank, we, addr);
    else if (ce !== 1'b0)
      natural_prd_tb.sram_unknown(bank);
  end

endmodule

bind prd_sram_256x128 prd_tb_sram_watch u_sram_watch (
  .clk  (clk),
  .ce   (macro_ce),
  .we   (macro_we),
  .addr (macro_addr)
);
