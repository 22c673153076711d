# =============================================================================
# shift.sdc : scan shift mode, both clocks at 100 MHz
# =============================================================================

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Scan shift: chains enabled
set_case_analysis 1 [get_ports scan_en]
# Scan shift: clock gates forced on, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

# The flow reads a copy of this file from its results, so it names the
# folder of common.tcl by DMC_SDC_FILE.
if {[info exists ::env(DMC_SDC_FILE)]} {
  source [file join [file dirname $::env(DMC_SDC_FILE)] common.tcl]
} else {
  source [file join [file dirname [info script]] common.tcl]
}
