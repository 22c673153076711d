// =============================================================================
// dmc_reset_sync.sv : reset synchronizer with test bypass
// =============================================================================

module dmc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  // Asserted at once with rst_n_in, released at the second edge after it rises
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // Scan takes the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule
