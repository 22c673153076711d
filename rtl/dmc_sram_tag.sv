// =============================================================================
// dmc_sram_tag.sv : metadata cache tag store, one 64x21 macro
// =============================================================================

module dmc_sram_tag (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata
);

  // rdata is defined only after a read. What the macro drives after a write
  // is not relied on.
  fakeram7_64x21 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
