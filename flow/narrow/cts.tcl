# =============================================================================
# cts.tcl : the base's clock tree hook, base scan order kept
# =============================================================================

# The base's hook cuts the core scan chains afresh along its new tree
# (scan_order.tcl). The narrow revision keeps the base's chain order, so
# that one file is skipped while the rest of the hook runs as it is.
set ::dmc_scan_order_skipped 0
rename source dmc_source
proc source {args} {
  if {[file tail [lindex $args end]] eq "scan_order.tcl"} {
    set ::dmc_scan_order_skipped 1
    utl::info FLW 1130 "Scan chains keep the base's order; reordering along the tree is skipped."
    return
  }
  uplevel 1 [list dmc_source {*}$args]
}

try {
  dmc_source $::env(DMC_BASE_CTS_TCL)
} finally {
  rename source {}
  rename dmc_source source
}

# A renamed or moved reordering step would rewire the chains unnoticed
# until the frozen comparison at sign-off, so its absence stops the flow.
if {!$::dmc_scan_order_skipped} {
  utl::error FLW 1131 "The base's clock tree hook sourced no scan_order.tcl; check how it orders the scan chains."
}
