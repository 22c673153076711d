# =============================================================================
# sdc_bad_handoff.sdc : hand-off SDC that still needs the flow
# =============================================================================

create_clock -name clk -period 1176 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set_input_delay {*}$core_clock -max 645 [get_ports rq0_req_valid]
set_output_delay -clock clk -max [expr {0.4 * 1176}] [get_ports {scan_out[0]}]
set_input_delay -clock reg_clk -max $register_budget [get_ports csr_req]
set_output_delay -clock clk -min 0 [get_ports [dmc_error_ports]]

set_input_delay -clock clk -max 470.0 [get_ports dfi0_rddata_valid]
set_load 4.0 [all_outputs]
