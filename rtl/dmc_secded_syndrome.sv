// =============================================================================
// dmc_secded_syndrome.sv : (72,64) syndrome and overall parity
// =============================================================================

module dmc_secded_syndrome (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [6:0]  syndrome,
  output logic        parity
);

  // Bit 7 of the recomputed byte is left unused, so that each syndrome bit
  // stays one XOR tree of at most 36 inputs.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] expected;
  /* verilator lint_on UNUSEDSIGNAL */

  dmc_secded_encoder u_encoder (
    .data  (data),
    .check (expected)
  );

  assign syndrome = check[6:0] ^ expected[6:0];
  assign parity   = ^{data, check};

endmodule
