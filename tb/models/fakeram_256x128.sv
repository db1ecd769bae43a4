// =====================================================================
// fakeram_256x128.sv   Simulation model of the 256x128 SRAM macro
// =====================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // A write replaces the whole word, unlike the kit model, which ORs it
  // into the old one. Read data appears after the edge and holds
  // between reads.
  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
