// =============================================================================
// scan_bad_netlist.v : two scan chains, chain 1 broken
// =============================================================================

module scan_case (clk,
    csr_req,
    reg_clk,
    reg_rst_n,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input csr_req;
 input reg_clk;
 input reg_rst_n;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire scan_en_buffered;
 wire gated_reg_clk;
 wire a0_qn;
 wire a1_qn;
 wire a1_qn_inverted;
 wire a2_qn;
 wire first_qn;
 wire q_qn;

 BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 ICGx1_ASAP7_75t_R reg_clk_gate (.CLK(reg_clk),
    .ENA(1'b0),
    .GCLK(gated_reg_clk),
    .SE(test_mode));

 // Chain 0, clk, with an inverter between a1 and a2
 SDFHx1_ASAP7_75t_L a0 (.CLK(clk),
    .QN(a0_qn),
    .D(1'b0),
    .SE(scan_en_buffered),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L a1 (.CLK(clk),
    .QN(a1_qn),
    .D(1'b0),
    .SE(scan_en_buffered),
    .SI(a0_qn));
 INVx1_ASAP7_75t_SL a1_inverter (.A(a1_qn),
    .Y(a1_qn_inverted));
 SDFHx1_ASAP7_75t_L a2 (.CLK(clk),
    .QN(a2_qn),
    .D(1'b0),
    .SE(scan_en_buffered),
    .SI(a1_qn_inverted));
 SDFHx1_ASAP7_75t_L a3 (.CLK(clk),
    .QN(scan_out[0]),
    .D(1'b0),
    .SE(scan_en_buffered),
    .SI(a2_qn));

 // Chain 1, gated reg_clk. The SI of the second synchronizer stage is
 // tied low, so the chain breaks after the first stage.
 SDFHx1_ASAP7_75t_L \u_csr.u_crossing.u_ack_sync.first$_DFF_P_  (.CLK(gated_reg_clk),
    .QN(first_qn),
    .D(csr_req),
    .SE(scan_en_buffered),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_csr.u_crossing.u_ack_sync.q$_DFF_P_  (.CLK(gated_reg_clk),
    .QN(q_qn),
    .D(first_qn),
    .SE(scan_en_buffered),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_csr.u_crossing.request_level$_DFF_P_  (.CLK(gated_reg_clk),
    .QN(scan_out[1]),
    .D(q_qn),
    .SE(scan_en_buffered),
    .SI(q_qn));
endmodule
