# =============================================================================
# macros.tcl : SRAM placement of the narrow outline
# =============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_height  [ord::dbu_to_microns [$die dy]]
set core_x1     [ord::dbu_to_microns [$core xMin]]
set core_y1     [ord::dbu_to_microns [$core yMin]]
set core_x2     [ord::dbu_to_microns [$core xMax]]
set core_y2     [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_y2 - $core_y1}]
lassign $::env(DMC_KEEPOUT) keep_x1 keep_y1 keep_x2 keep_y2

# Macro corners snap to 0.432 um in x (sites, M3 and M5 tracks) and to
# 0.048 um in y, which puts the M4 pins of the fakeram views on M4 tracks.
set grid_x 0.432
set grid_y 0.048
proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $grid}]]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  utl::info FLW 1110 [format "%-48s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# =============================================================================
# Macros and registers by channel
# =============================================================================

set macros {}
set registers {0 0 1 0 shared 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![regexp {u_channel([01])} [$inst getName] -> channel]} {
      utl::error FLW 1111 "Macro [$inst getName] belongs to no channel."
    }
    dict lappend macros [$master getName],$channel $inst
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    if {[regexp {^u_channel([01])[./]} [$inst getName] -> channel]} {
      dict incr registers $channel
    } elseif {[regexp {^u_csr[./]} [$inst getName]]} {
      dict incr registers 1
    } else {
      dict incr registers shared
    }
  }
}
foreach key [dict keys $macros] {
  dict set macros $key [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $macros $key]]
}
proc macros_of {master channel expected} {
  upvar macros macros
  set found [expr {[dict exists $macros $master,$channel] ? [dict get $macros $master,$channel] : {}}]
  if {[llength $found] != $expected} {
    utl::error FLW 1112 "Channel $channel has [llength $found] $master, $expected expected."
  }
  return $found
}

# =============================================================================
# Spine position
# =============================================================================

# The spine is not centred on the narrow die. Channel 0's column loses the
# keep-out and channel 1's column holds the register block, so the spine
# sits where both columns offer the same free area for each of their
# registers. The shared port logic counts half to each side.
set load_west [expr {[dict get $registers 0] + [dict get $registers shared] / 2.0}]
set load_east [expr {[dict get $registers 1] + [dict get $registers shared] / 2.0}]
lassign [size_of [lindex [macros_of fakeram7_64x256 0 2] 0]] way_width way_height

set fixed_west [expr {($keep_x2 - $core_x1) * ($keep_y2 - $core_y1)}]
set fixed_east 0.0
foreach master {fakeram7_64x21 fakeregfile_128x64} {
  foreach channel {0 1} {
    foreach inst [macros_of $master $channel 2] {
      lassign [size_of $inst] width height
      if {$channel == 0} {
        set fixed_west [expr {$fixed_west + $width * $height}]
      } else {
        set fixed_east [expr {$fixed_east + $width * $height}]
      }
    }
  }
}
set centre_x [expr {($load_west * ($core_x2 - $way_width) * $core_height + $load_east * ($core_x1 + $way_width) * $core_height \
  + $load_east * $fixed_west - $load_west * $fixed_east) / ($core_height * ($load_west + $load_east))}]
utl::info FLW 1113 [format "Spine centre at %.3f um for %.0f registers west and %.0f east." $centre_x $load_west $load_east]

# =============================================================================
# Cache spine
# =============================================================================

# Two way macros a channel, stacked from 0.17 H, backs to the centre line.
# Channel 0 keeps R0 (pins west), channel 1 is mirrored (pins east).
set way_bottom [snap [expr {0.17 * $die_height}] $grid_y up]
foreach channel {0 1} orient {R0 MY} {
  set y $way_bottom
  foreach inst [macros_of fakeram7_64x256 $channel 2] {
    if {$channel == 0} {
      set x [snap [expr {$centre_x - $way_width}] $grid_x up]
    } else {
      set x [snap $centre_x $grid_x up]
    }
    place_at $inst $x $y $orient
    dict set spine $channel x1 $x
    dict set spine $channel x2 [expr {$x + $way_width}]
    set y [snap [expr {$y + $way_height + 0.5}] $grid_y up]
  }
  dict set spine $channel y2 [expr {$y - 0.5}]
  if {[dict get $spine $channel y2] > 0.80 * $die_height} {
    utl::error FLW 1114 "The spine of channel $channel ends above 0.80 H."
  }
}

# =============================================================================
# Tag macros
# =============================================================================

# South of each channel column under the way macros' pin edge, stacked,
# pins toward the scheduler logic beside them.
foreach channel {0 1} orient {R0 MY} {
  set y [snap [expr {$core_y1 + 0.5}] $grid_y up]
  foreach inst [macros_of fakeram7_64x21 $channel 2] {
    lassign [size_of $inst] width height
    if {$channel == 0} {
      set x [snap [expr {[dict get $spine 0 x1] - $width}] $grid_x down]
    } else {
      set x [snap [dict get $spine 1 x2] $grid_x up]
    }
    place_at $inst $x $y $orient
    set top [expr {$y + $height}]
    set y [snap [expr {$top + 0.5}] $grid_y up]
  }
  if {$top > $way_bottom} {
    utl::error FLW 1115 "The tag macros of channel $channel reach the spine."
  }
}

# =============================================================================
# Write-data buffers
# =============================================================================

# Channel 0 stays on the west edge above the keep-out, mirrored (pins east)
# and centred at mid-height, as in the base.
set gap 2.16
set insts [macros_of fakeregfile_128x64 0 2]
lassign [size_of [lindex $insts 0]] wdb_width wdb_height
set y [snap [expr {($die_height - 2 * $wdb_height - $gap) / 2.0}] $grid_y up]
if {$y < $keep_y2 + 2.0} {
  utl::error FLW 1116 "The write-data buffers of channel 0 reach the keep-out."
}
foreach inst $insts {
  place_at $inst [snap $core_x1 $grid_x up] $y MY
  set y [snap [expr {$y + $wdb_height + $gap}] $grid_y up]
}

# Channel 1 leaves the east pin window to the register block, which then
# sits directly behind its pins. One half of the buffer goes below the
# window and one above, on the east edge with pins west. Each feeds one of
# the two encoders of the write path.
set pin_y1 $core_y2
set pin_y2 $core_y1
foreach bterm [$block getBTerms] {
  if {![regexp {^(csr_|err_|reg_clk$|reg_rst_n$)} [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] != [$die xMax]} {
        utl::error FLW 1117 "Register pin [$bterm getName] is not on the east edge."
      }
      set pin_y1 [expr {min($pin_y1, [ord::dbu_to_microns [$box yMin]])}]
      set pin_y2 [expr {max($pin_y2, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
}
if {$pin_y1 >= $pin_y2} {
  utl::error FLW 1118 "The register port has no pins on the east edge."
}
set x [snap [expr {$core_x2 - $wdb_width}] $grid_x down]
lassign [macros_of fakeregfile_128x64 1 2] upper lower
set lower_y [snap [expr {$pin_y1 - $gap - $wdb_height}] $grid_y down]
set upper_y [snap [expr {$pin_y2 + $gap}] $grid_y up]
if {$lower_y < $core_y1 + $gap || $upper_y + $wdb_height > $core_y2 - $gap} {
  utl::error FLW 1119 "The east pin window ($pin_y1 to $pin_y2 um) leaves no room for the write-data buffers."
}
place_at $lower $x $lower_y R0
place_at $upper $x $upper_y R0
utl::info FLW 1120 [format "Register block window on the east edge from %.3f to %.3f um." \
  [expr {$lower_y + $wdb_height}] $upper_y]

# =============================================================================
# Spine mouths
# =============================================================================

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# The 10 um pin channel along each side of the spine is kept free of logic
# by a soft blockage, so that it carries the pin wires and hold buffers.
set channel_width 10.0
foreach channel {0 1} {
  set y1 [ord::microns_to_dbu $way_bottom]
  set y2 [ord::microns_to_dbu [dict get $spine $channel y2]]
  if {$channel == 0} {
    set x2 [ord::microns_to_dbu [dict get $spine 0 x1]]
    set x1 [expr {$x2 - [ord::microns_to_dbu $channel_width]}]
  } else {
    set x1 [ord::microns_to_dbu [dict get $spine 1 x2]]
    set x2 [expr {$x1 + [ord::microns_to_dbu $channel_width]}]
  }
  set mouth [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $mouth setSoft
}
