// =============================================================================
// dmc_sram_way.sv : metadata cache way, one 64x256 macro
// =============================================================================

module dmc_sram_way (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // rdata is defined only after a read. What the macro drives after a write
  // is not relied on.
  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
