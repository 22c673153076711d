# =============================================================================
# func.sdc : functional mode, clk at 850 MHz
# =============================================================================

create_clock -name clk -period 1176 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Functional use holds both test ports low. The implementation flow leaves
# them free (DMC_TEST_PORTS_FREE) so that shift paths are timed and get hold
# repair there.
if {![info exists ::env(DMC_TEST_PORTS_FREE)] || !$::env(DMC_TEST_PORTS_FREE)} {
  # Functional use: no scan shift
  set_case_analysis 0 [get_ports scan_en]
  # Functional use: clock gates and reset synchronizers in normal operation
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Flow only: test_mode is static in every mode, and its path through the
  # reg_clk reset bypass to csr_ack exists only while it is left free.
  set_false_path -from [get_ports test_mode] -to [get_ports csr_ack]
}

# The flow reads a copy of this file from its results, so it names the
# folder of common.tcl by DMC_SDC_FILE.
if {[info exists ::env(DMC_SDC_FILE)]} {
  source [file join [file dirname $::env(DMC_SDC_FILE)] common.tcl]
} else {
  source [file join [file dirname [info script]] common.tcl]
}
