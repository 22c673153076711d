// =============================================================================
// dmc_secded_correct.sv : (72,64) single-bit correction and error flags
// =============================================================================

module dmc_secded_correct (
  input  logic [63:0] data,
  input  logic [6:0]  syndrome,
  input  logic        parity,
  output logic [63:0] corrected,
  output logic        single,
  /* verilator lint_off SYMRSVDWORD */
  output logic        double
  /* verilator lint_on SYMRSVDWORD */
);

  // Code position of data bit index
  function automatic logic [6:0] data_position(int unsigned index);
    int unsigned count;
    logic [6:0]  found;
    count = 0;
    found = '0;
    for (int unsigned position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index)
          found = 7'(position);
        count++;
      end
    end
    return found;
  endfunction

  // Bit flip at the syndrome position
  for (genvar i = 0; i < 64; i++) begin : g_bit
    localparam logic [6:0] POSITION = data_position(i);
    assign corrected[i] = data[i] ^ (parity && syndrome == POSITION);
  end

  // Error flags
  assign single = parity;
  assign double = !parity && syndrome != 7'd0;

endmodule
