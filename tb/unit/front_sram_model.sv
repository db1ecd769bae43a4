// =====================================================================
// front_sram_model.sv   Behavioural 256x128 memory with wrapper timing
// =====================================================================

// Inputs are registered at the first edge, the array is read or written
// at the second and the read data is registered at the third, so that a
// read requested in cycle c returns in cycle c + 3 and stays until the
// next read returns.

module front_sram_model (
  input  logic         clk,
  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] mem [256];

  logic         req_held;
  logic         we_held;
  logic [7:0]   addr_held;
  logic [127:0] wdata_held;
  logic         read_done;
  logic [127:0] array_out;

  always_ff @(posedge clk) begin
    req_held   <= req;
    we_held    <= we;
    addr_held  <= addr;
    wdata_held <= wdata;
  end

  // A plain always block, so that testbenches can load mem directly
  always @(posedge clk) begin
    read_done <= req_held && !we_held;
    if (req_held && we_held) begin
      mem[addr_held] <= wdata_held;
    end
    if (req_held && !we_held) begin
      array_out <= mem[addr_held];
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= array_out;
    end
  end

  // Reads and writes of unknown addresses or data are test failures.
  always_ff @(posedge clk) begin
    if (req && $isunknown({we, addr})) begin
      $error("%m: request with unknown control or address");
    end
    if (req && we && $isunknown(wdata)) begin
      $error("%m: write of unknown data to word %0d", addr);
    end
  end

endmodule
