# =============================================================================
# common.tcl : ports, derates and exceptions of every mode
# =============================================================================

# Read by func.sdc, shift.sdc and capture.sdc once their clocks and case
# analysis are set. Times in ps, capacitances in fF.

# =============================================================================
# Clock uncertainty
# =============================================================================

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they get 10% each way.
foreach sram {fakeram7_64x256 fakeram7_64x21 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Requestor ports on clk
set requestor_inputs  [get_ports {rq*_req_valid rq*_req_write rq*_req_addr rq*_req_tag rq*_req_data}]
set requestor_outputs [get_ports {rq*_req_ready rq*_rsp_*}]
set_input_delay  {*}$core_clock -max 645 $requestor_inputs
set_input_delay  {*}$core_clock -min 0   $requestor_inputs
set_output_delay {*}$core_clock -max 645 $requestor_outputs
set_output_delay {*}$core_clock -min 0   $requestor_outputs

# DFI ports on clk
set dfi_inputs  [get_ports {dfi*_rddata dfi*_rddata_valid dfi*_init_complete dfi*_phyupd_req dfi*_phyupd_type}]
set dfi_outputs [get_ports {dfi*_cs dfi*_address dfi*_wck_en dfi*_wck_cs dfi*_wck_toggle dfi*_wrdata_en dfi*_wrdata dfi*_wrdata_mask dfi*_rddata_en dfi*_init_start dfi*_phyupd_ack dfi*_reset_n}]
set_input_delay  {*}$core_clock -max 470 $dfi_inputs
set_input_delay  {*}$core_clock -min 0   $dfi_inputs
set_output_delay {*}$core_clock -max 470 $dfi_outputs
set_output_delay {*}$core_clock -min 0   $dfi_outputs

# Error lines on clk
set_output_delay {*}$core_clock -max 590 [get_ports err_*]
set_output_delay {*}$core_clock -min 0   [get_ports err_*]

# Register port on reg_clk
set_input_delay  {*}$register_clock -max 5000 [get_ports {csr_req csr_write csr_addr csr_wdata}]
set_input_delay  {*}$register_clock -min 0    [get_ports {csr_req csr_write csr_addr csr_wdata}]
set_output_delay {*}$register_clock -max 5000 [get_ports {csr_ack csr_rdata}]
set_output_delay {*}$register_clock -min 0    [get_ports {csr_ack csr_rdata}]

# =============================================================================
# Test ports
# =============================================================================

# Chain 15 holds the reg_clk flops, chains 0 to 14 the clk flops. The tester
# gets 40% of the period on each side.
set core_chain_ins  {}
set core_chain_outs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chain_ins  [get_ports "scan_in\[$chain\]"]
  lappend core_chain_outs [get_ports "scan_out\[$chain\]"]
}
set core_tester     [expr {0.4 * [get_property [get_clocks clk] period]}]
set register_tester [expr {0.4 * [get_property [get_clocks reg_clk] period]}]

set_input_delay  {*}$core_clock     -max $core_tester     $core_chain_ins
set_input_delay  {*}$core_clock     -min 0                $core_chain_ins
set_output_delay {*}$core_clock     -max $core_tester     $core_chain_outs
set_output_delay {*}$core_clock     -min 0                $core_chain_outs
set_input_delay  {*}$register_clock -max $register_tester [get_ports {scan_in[15]}]
set_input_delay  {*}$register_clock -min 0                [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max $register_tester [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0                [get_ports {scan_out[15]}]

# scan_en and test_mode are static in every mode, so they get no time
# outside the block, and the flow, which leaves them free, sees no false
# failure through them. They are timed against clk only, and their paths
# into the reg_clk side fall under the crossing bound.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 0 $test_controls
set_input_delay {*}$core_clock -min 0 $test_controls

# =============================================================================
# Exceptions
# =============================================================================

set crossing_bound [get_property [get_clocks clk] period]

# The register port crossing moves request and acknowledge levels through
# two-stage synchronizers, and address and data are held stable while the
# level is high. Paths between the clocks are therefore bounded to one clk
# period without clock latency, and have no hold check.

# clk to reg_clk: acknowledge level and read data
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# reg_clk to clk: request level, address and write data
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# clk to reg_clk: held data, no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# reg_clk to clk: held data, no hold check
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# rst_n and reg_rst_n are asynchronous inputs. They are asserted at any
# time and released through the reset synchronizers, so their paths are
# bounded to one clk period and have no hold or removal check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]

# A reset reaches csr_ack through the reg_clk side of the crossing, whose
# 5 ns output budget leaves less than a clk period. One reg_clk period bounds it.
set_max_delay [get_property [get_clocks reg_clk] period] -ignore_clock_latency \
  -from [get_ports {rst_n reg_rst_n}] -to [get_ports csr_ack]

# Asynchronous resets: no hold or removal check
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
