// =============================================================================
// fourstate_bad_reset_sync.sv : reset synchronizer with an uncleared counter
// =============================================================================

module dmc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] count;

  // The count is never cleared, so from an unknown start it stays unknown
  always_ff @(posedge clk) begin
    if (count != 2'd3)
      count <= count + 2'd1;
  end

  assign rst_n_out = test_mode ? rst_n_in : rst_n_in && count == 2'd3;

endmodule
