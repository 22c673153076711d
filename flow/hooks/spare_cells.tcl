# =============================================================================
# spare_cells.tcl : tied-off spare gate clusters for metal ECOs
# =============================================================================

# Cluster pitch and contents
set spare_pitch 20.0
set spare_cells {
  inv  INVx1_ASAP7_75t_L    4
  nand NAND2x1_ASAP7_75t_L  2
  nor  NOR2x1_ASAP7_75t_L   2
  mux  AO22x1_ASAP7_75t_L   1
  xor  XOR2x2_ASAP7_75t_L   1
  flop DFFHQNx1_ASAP7_75t_L 1
  buf  BUFx2_ASAP7_75t_L    2
}
set spare_tie {TIELOx1_ASAP7_75t_L L}
set spare_row_sites 40

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign $spare_tie tie_name tie_port
set tie_master [$db findMaster $tie_name]

# =============================================================================
# Cluster template
# =============================================================================

# Cells are laid out left to right in rows of spare_row_sites, as offsets
# from the cluster's lower-left corner. The tie cell comes first.
set template [list [list tie $tie_master 0 0]]
set offset_x [$tie_master getWidth]
set offset_y 0
set row_limit [expr {$spare_row_sites * $site_width}]
foreach {kind master_name count} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1200 "Spare cell master $master_name is not in the libraries."
  }
  for {set index 0} {$index < $count} {incr index} {
    if {$offset_x + [$master getWidth] > $row_limit} {
      set offset_x 0
      incr offset_y $row_height
    }
    lappend template [list $kind$index $master $offset_x $offset_y]
    incr offset_x [$master getWidth]
  }
}
set cluster_width  $row_limit
set cluster_height [expr {$offset_y + $row_height}]

# =============================================================================
# Free places
# =============================================================================

# Rows are cut at each macro's halo and at the keep-out, so a cluster must
# lie on rows over its whole width. Placement blockages, the keep-out's and
# the soft strips at the spine's pin channels, are closed to it as well.
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc cluster_is_free {x y width height row_height spans blocked} {
  for {set bottom $y} {$bottom < $y + $height} {incr bottom $row_height} {
    set covered 0
    if {[dict exists $spans $bottom]} {
      foreach span [dict get $spans $bottom] {
        lassign $span x1 x2
        if {$x >= $x1 && $x + $width <= $x2} {
          set covered 1
          break
        }
      }
    }
    if {!$covered} {
      return 0
    }
  }
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $height > $y1} {
      return 0
    }
  }
  return 1
}

# =============================================================================
# Cluster places
# =============================================================================

# The core is cut into tiles of about spare_pitch. Each tile gets one
# cluster at the free place nearest its centre, on the site and row grid;
# a tile with no free place gets none.
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch   [ord::microns_to_dbu $spare_pitch]
set columns [expr {max(1, round(double($core_width) / $pitch))}]
set rows    [expr {max(1, round(double($core_height) / $pitch))}]
set tile_width  [expr {double($core_width) / $columns}]
set tile_height [expr {double($core_height) / $rows}]
set step [ord::microns_to_dbu 0.54]

# Legalization moves cells by a row or two, and the soft strips bind only
# the global placer, so a cluster keeps four rows clear of closed areas.
set margin [expr {4 * $row_height}]

set places {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set tile_x [expr {[$core xMin] + $column * $tile_width}]
    set tile_y [expr {[$core yMin] + $row * $tile_height}]
    set centre_x [expr {$tile_x + $tile_width / 2}]
    set centre_y [expr {$tile_y + $tile_height / 2}]
    set best ""
    set best_distance 0
    for {set y $tile_y} {$y + $cluster_height <= $tile_y + $tile_height} {set y [expr {$y + $step}]} {
      for {set x $tile_x} {$x + $cluster_width <= $tile_x + $tile_width} {set x [expr {$x + $step}]} {
        set left   [expr {[$core xMin] + int(($x - [$core xMin]) / $site_width) * $site_width}]
        set bottom [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
        if {![cluster_is_free [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$cluster_width + 2 * $margin}] \
                [expr {$cluster_height + 2 * $margin}] $row_height $spans $blocked]} {
          continue
        }
        set distance [expr {hypot($left + $cluster_width / 2 - $centre_x, $bottom + $cluster_height / 2 - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $left $bottom]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      lappend places [list $row $column {*}$best]
    }
  }
}

# =============================================================================
# Cells
# =============================================================================

# Every input is tied low by the cluster's own tie cell, and outputs stay
# open. The flops get no dont_touch, which would stop the tree builder
# (ODB-0370); with their clock and data on a dont_touch tie net they lie on
# no timing path and are left alone by repair and the tree.
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "# row column x y (um, centre of the cluster before legalization)"
set created 0
set guarded {}
foreach place $places {
  lassign $place row column left bottom
  set prefix spare_${row}_${column}
  set low [odb::dbNet_create $block ${prefix}_low]
  foreach entry $template {
    lassign $entry kind master offset_x offset_y
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setLocation [expr {$left + $offset_x}] [expr {$bottom + $offset_y}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {![string match flop* $kind]} {
      lappend guarded $inst
    }
    incr created
  }
  [[$block findInst ${prefix}_tie] findITerm $tie_port] connect $low
  puts $report [format "%2d %2d %8.3f %8.3f" $row $column [ord::dbu_to_microns [expr {$left + $cluster_width / 2}]] \
    [ord::dbu_to_microns [expr {$bottom + $cluster_height / 2}]]]
}
close $report

# Supplies are joined before dont_touch is set, since a dont_touch
# instance refuses new connections.
global_connect
foreach inst $guarded {
  $inst setDoNotTouch 1
}
foreach place $places {
  lassign $place row column
  [$block findNet spare_${row}_${column}_low] setDoNotTouch 1
}
utl::info FLW 1201 [format "%d spare clusters of %d cells at a pitch of %.1f um: %d cells." \
  [llength $places] [llength $template] $spare_pitch $created]
