# =============================================================================
# congestion.tcl : global route of the placement for its overflow
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 2_floorplan.sdc
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/dmc_congestion.rpt
