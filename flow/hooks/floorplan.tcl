# =============================================================================
# floorplan.tcl : keep-out, row cuts and scan flop swap
# =============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# =============================================================================
# South-west keep-out
# =============================================================================

set keepout {}
foreach value $::env(DMC_KEEPOUT) {
  lappend keepout [ord::microns_to_dbu $value]
}
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2

# No cells
odb::dbBlockage_create $block {*}$keepout

# No wires on the signal layers, and no grid on M8 either
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout
}

# Rows that enter the keep-out or a 0.54 um margin around it restart east of
# the margin, so that neither taps nor followpin rails are placed inside it.
# Without the margin, the router's landings on pins of cells that abut the
# keep-out touched its obstructions (M5 spacing on the north edge).
set margin   [ord::microns_to_dbu 0.54]
set cell_x2  [expr {$keep_x2 + $margin}]
set cell_y2  [expr {$keep_y2 + $margin}]
odb::dbBlockage_create $block $keep_x1 $keep_y1 $cell_x2 $cell_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $cell_y2 || [$box xMin] >= $cell_x2} {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  set row_x      [$box xMin]
  set first_site [expr {int(ceil(double($cell_x2 - $row_x) / $site_width))}]
  set sites      [expr {[$row getSiteCount] - $first_site}]
  set name       [$row getName]
  set origin_y   [lindex [$row getOrigin] 1]
  set orient     [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$row_x + $first_site * $site_width}] \
    $origin_y $orient HORIZONTAL $sites $site_width
}

# =============================================================================
# Scan flops
# =============================================================================

source [file join [file dirname [info script]] scan_swap.tcl]
