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

# =============================================================================
# Between the clocks
# =============================================================================

# No chain crosses between the clocks, and every path between them ends at the
# D input of a scan flop, which scan_en deselects in shift. Those paths carry
# nothing that shift captures, so they have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
