// =============================================================================
// dmc_read_return.sv : response muxes and port output registers
// =============================================================================

module dmc_read_return (
  input  logic             clk,
  input  logic             rst,

  input  logic             ch0_rsp_valid,
  input  logic [2:0]       ch0_rsp_requestor,
  input  logic             ch0_rsp_write,
  input  logic [3:0]       ch0_rsp_tag,
  input  logic [1:0]       ch0_rsp_status,
  input  logic [127:0]     ch0_rsp_data,

  input  logic             ch1_rsp_valid,
  input  logic [2:0]       ch1_rsp_requestor,
  input  logic             ch1_rsp_write,
  input  logic [3:0]       ch1_rsp_tag,
  input  logic [1:0]       ch1_rsp_status,
  input  logic [127:0]     ch1_rsp_data,

  output logic [7:0]       rsp_valid,
  output logic [7:0]       rsp_write,
  output logic [8*4-1:0]   rsp_tag,
  output logic [8*2-1:0]   rsp_status,
  output logic [8*128-1:0] rsp_data
);

  for (genvar r = 0; r < 8; r++) begin : g_port

    logic from_ch0;
    logic from_ch1;

    assign from_ch0 = ch0_rsp_valid && ch0_rsp_requestor == 3'(r);
    assign from_ch1 = ch1_rsp_valid && ch1_rsp_requestor == 3'(r);

    // Control fields
    always_ff @(posedge clk) begin
      if (rst) begin
        rsp_valid[r]         <= 1'b0;
        rsp_write[r]         <= 1'b0;
        rsp_tag[4*r +: 4]    <= '0;
        rsp_status[2*r +: 2] <= '0;
      end else begin
        rsp_valid[r] <= from_ch0 || from_ch1;
        if (from_ch0 || from_ch1) begin
          rsp_write[r]         <= from_ch0 ? ch0_rsp_write  : ch1_rsp_write;
          rsp_tag[4*r +: 4]    <= from_ch0 ? ch0_rsp_tag    : ch1_rsp_tag;
          rsp_status[2*r +: 2] <= from_ch0 ? ch0_rsp_status : ch1_rsp_status;
        end
      end
    end

    // Data
    always_ff @(posedge clk) begin
      if (from_ch0 || from_ch1)
        rsp_data[128*r +: 128] <= from_ch0 ? ch0_rsp_data : ch1_rsp_data;
    end

  end

`ifndef SYNTHESIS
  // The channels are 6 cycles apart on every slot, so they never answer the
  // same requestor in one cycle.
  always @(posedge clk) begin
    if (!rst && ch0_rsp_valid && ch1_rsp_valid)
      assert (ch0_rsp_requestor != ch1_rsp_requestor)
        else $error("both channels respond to requestor %0d", ch0_rsp_requestor);
  end
`endif

endmodule
