// =====================================================================
// cancel_banks.sv   Behavioural profile banks for the cancellation tests
// =====================================================================

module cancel_banks (
  input  logic              clk,
  input  logic [3:0]        req,
  input  logic [3:0]        we,
  input  logic [3:0][7:0]   addr,
  input  logic [3:0][127:0] wdata,
  output logic [3:0][127:0] rdata
);

  // -------------------------------------------------------------------
  // Port timing of the SRAM wrapper
  // -------------------------------------------------------------------
  // Inputs are registered, the macro acts at the next edge and its read
  // data is registered again: a read requested in cycle c returns in
  // cycle c + 3 and holds until the next read returns, and a write
  // requested in cycle c reaches the array at the edge ending c + 1.

  logic [127:0] memory [4][256];
  logic [3:0]   stage_req;
  logic [3:0]   stage_we;
  logic [7:0]   stage_addr [4];
  logic [127:0] stage_wdata [4];
  logic [127:0] macro_rdata [4];
  logic [3:0]   read_at_macro;

  int reads [4];
  int writes [4];

  initial begin
    stage_req     = 4'd0;
    read_at_macro = 4'd0;
    rdata         = {16{32'hDEAD_BEEF}};
    for (int b = 0; b < 4; b++) begin
      reads[b]  = 0;
      writes[b] = 0;
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      stage_req[b] <= req[b];
      if (req[b]) begin
        stage_we[b]    <= we[b];
        stage_addr[b]  <= addr[b];
        stage_wdata[b] <= wdata[b];
        if (we[b]) begin
          writes[b] <= writes[b] + 1;
        end else begin
          reads[b] <= reads[b] + 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      read_at_macro[b] <= stage_req[b] && !stage_we[b];
      if (stage_req[b]) begin
        if (stage_we[b]) begin
          memory[b][stage_addr[b]] <= stage_wdata[b];
        end else begin
          macro_rdata[b] <= memory[b][stage_addr[b]];
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_at_macro[b]) begin
        rdata[b] <= macro_rdata[b];
      end
    end
  end

  // -------------------------------------------------------------------
  // Access from the testbench
  // -------------------------------------------------------------------

  logic [127:0] image [256];

  task automatic load(input int b, input string path);
    $readmemh(path, image);
    for (int w = 0; w < 256; w++) begin
      memory[b][w] = image[w];
    end
  endtask

  task automatic clear_counts();
    for (int b = 0; b < 4; b++) begin
      reads[b]  = 0;
      writes[b] = 0;
    end
  endtask

endmodule
