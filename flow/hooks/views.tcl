# =============================================================================
# views.tcl : hand-off timing model of one corner
# =============================================================================

# Run once a corner, with CORNERS set to that corner alone. With both
# corners loaded, the fast model gets the slow clock-to-output and hides
# hold misses at the top level.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner [lindex $::env(CORNERS) 0]
set views  $::env(DMC_VIEWS_DIR)
file mkdir $views

# write_timing_model counts the port's driving cell into every arc, so the
# functional SDC is read without it and the top level adds its own driver.
rename set_driving_cell dmc_set_driving_cell
proc set_driving_cell {args} {}
unset -nocomplain ::env(DMC_TEST_PORTS_FREE)
set ::clock_tree_built 1
read_sdc $::env(DMC_SDC_FILE)
rename set_driving_cell ""
rename dmc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Model and constraints
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/betanzos_dmc_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/betanzos_dmc.lef
  write_sdc -no_timestamp $views/betanzos_dmc.sdc
}
