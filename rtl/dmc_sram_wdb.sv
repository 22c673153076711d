// =============================================================================
// dmc_sram_wdb.sv : write-data buffer, two 128x64 register files
// =============================================================================

module dmc_sram_wdb (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [127:0] rd_data,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [127:0] wr_data
);

  // Bits [63:0]
  fakeregfile_128x64 u_low (
    .rdata_out (rd_data[63:0]),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .wdata_in  (wr_data[63:0]),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  // Bits [127:64]
  fakeregfile_128x64 u_high (
    .rdata_out (rd_data[127:64]),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .wdata_in  (wr_data[127:64]),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
