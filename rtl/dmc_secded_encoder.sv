// =============================================================================
// dmc_secded_encoder.sv : (72,64) extended Hamming check byte
// =============================================================================

module dmc_secded_encoder (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Data bits covered by check bit k. Data bit i sits at the i-th code
  // position from 3 upward that is not a power of two.
  function automatic logic [63:0] coverage(logic [2:0] k);
    logic [63:0] mask;
    int unsigned index;
    mask  = '0;
    index = 0;
    for (logic [6:0] position = 7'd3; position < 7'd72; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = position[k];
        index++;
      end
    end
    return mask;
  endfunction

  // Hamming bits
  for (genvar k = 0; k < 7; k++) begin : g_check
    localparam logic [63:0] COVERAGE = coverage(3'(k));
    assign check[k] = ^(data & COVERAGE);
  end

  // Overall parity
  assign check[7] = ^{data, check[6:0]};

endmodule
