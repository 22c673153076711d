# =============================================================================
# timing_report.tcl : placed timing at SS and FF with top paths
# =============================================================================

# Run through ORFS's 'run' target with DMC_CHECK_ODB set. The functional
# mode is read as sign-off reads it, with the test ports held low. Clocks
# are ideal before the tree.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DMC_CHECK_ODB)
unset -nocomplain ::env(DMC_TEST_PORTS_FREE)
read_sdc $::env(DMC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/dmc_timing.rpt w]
proc say {line} {
  upvar report report
  puts $report $line
  puts $line
}

# =============================================================================
# Summary
# =============================================================================

# Path ends are freed by the next search, so each is read at once.
set setup_wns [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
set hold_wns  [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]
set setup_tns 0.0
set violations 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set setup_tns [expr {$setup_tns + [get_property $path slack]}]
  incr violations
}
say [format "setup WNS at slow  %9.1f ps" $setup_wns]
say [format "setup TNS at slow  %9.1f ps over %d endpoints" $setup_tns $violations]
say [format "hold WNS at fast   %9.1f ps" $hold_wns]

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
say [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# =============================================================================
# Worst setup paths
# =============================================================================

# One line for each pair of start and end registers, bit indices dropped,
# which is what the RTL owners act on.
say ""
say [format "%-9s %-6s %-6s %-58s %s" slack depth paths startpoint endpoint]
set seen {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack -slack_max 100] {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  regsub -all {\\?\[[0-9]+\\?\]} $start {[*]} start_key
  regsub -all {\\?\[[0-9]+\\?\]} $end {[*]} end_key
  set key "$start_key $end_key"
  if {[dict exists $seen $key]} {
    dict incr seen $key
    continue
  }
  dict set seen $key 1
  set depth 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin direction] eq "output" && ![regexp {^(SDF|DFF|ICG|fake)} $cell]} {
      incr depth
    }
  }
  lappend worst [list [get_property $path slack] $depth $key $start $end]
}
foreach entry [lrange $worst 0 14] {
  lassign $entry slack depth key start end
  say [format "%-9.1f %-6d %-6d %-58s %s" $slack $depth [dict get $seen $key] $start $end]
}
close $report
