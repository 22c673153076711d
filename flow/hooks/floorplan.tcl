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

# Rows that enter the keep-out restart at its east edge, so that neither
# taps nor followpin rails are placed inside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keep_y2 || [$box xMin] >= $keep_x2} {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  set row_x      [$box xMin]
  set first_site [expr {int(ceil(double($keep_x2 - $row_x) / $site_width))}]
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
