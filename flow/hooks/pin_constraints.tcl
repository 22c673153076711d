# =============================================================================
# pin_constraints.tcl : pin regions by side and interface
# =============================================================================

set die        [[ord::get_db_block] getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
set east_limit $::env(DMC_PIN_EAST_LIMIT)
lassign $::env(DMC_KEEPOUT) keep_x1 keep_y1 keep_x2 keep_y2

# North: one group a requestor, requestor 0 at the west
set group_width [expr {$east_limit / 8.0}]
for {set requestor 0} {$requestor < 8} {incr requestor} {
  set x1 [expr {$requestor * $group_width}]
  set x2 [expr {$x1 + $group_width}]
  set_io_pin_constraint -region top:$x1-$x2 -pin_names [get_ports rq${requestor}_*]
}

# South: clock and reset next to the keep-out, then DFI 0 and DFI 1. The
# clock pins stay 1 um clear of the keep-out, whose obstructions the wire
# to a pin on its edge shorted on M4.
set clock_x1 [expr {$keep_x2 + 1.0}]
set clock_x2 [expr {$keep_x2 + 4.0}]
set dfi_split [expr {($clock_x2 + $east_limit) / 2.0}]
set_io_pin_constraint -region bottom:$clock_x1-$clock_x2 -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region bottom:$clock_x2-$dfi_split -pin_names [get_ports dfi0_*]
set_io_pin_constraint -region bottom:$dfi_split-$east_limit -pin_names [get_ports dfi1_*]

# East: register port and error lines at mid-height
set east_y1 [expr {0.40 * $die_height}]
set east_y2 [expr {0.60 * $die_height}]
set_io_pin_constraint -region right:$east_y1-$east_y2 \
  -pin_names [get_ports {csr_* reg_clk reg_rst_n err_*}]

# West: test ports above the keep-out and above the write-data buffers
set west_y1 [expr {0.74 * $die_height}]
set west_y2 [expr {0.84 * $die_height}]
set_io_pin_constraint -region left:$west_y1-$west_y2 \
  -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}]
