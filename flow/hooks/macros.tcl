# =============================================================================
# macros.tcl : SRAM placement and spine mouth blockages
# =============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [ord::dbu_to_microns [$die dx]]
set die_height  [ord::dbu_to_microns [$die dy]]
set core_x1     [ord::dbu_to_microns [$core xMin]]
set core_y1     [ord::dbu_to_microns [$core yMin]]
set core_x2     [ord::dbu_to_microns [$core xMax]]
set centre_x    [expr {$die_width / 2.0}]

# Macro corners snap to 0.432 um in x (sites, M3 and M5 tracks) and to
# 0.048 um in y, which puts the M4 pins of the fakeram views on M4 tracks.
set grid_x 0.432
set grid_y 0.048
proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $grid}]]
}

# =============================================================================
# Macros by master and channel
# =============================================================================

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {u_channel([01])} [$inst getName] -> channel]} {
    utl::error FLW 910 "Macro [$inst getName] belongs to no channel."
  }
  dict lappend macros [$master getName],$channel $inst
}
foreach key [dict keys $macros] {
  dict set macros $key [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $macros $key]]
}
proc macros_of {master channel expected} {
  upvar macros macros
  set found [expr {[dict exists $macros $master,$channel] ? [dict get $macros $master,$channel] : {}}]
  if {[llength $found] != $expected} {
    utl::error FLW 911 "Channel $channel has [llength $found] $master, $expected expected."
  }
  return $found
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  utl::info FLW 912 [format "%-48s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# =============================================================================
# Cache spine
# =============================================================================

# Two way macros a channel, stacked from 0.17 H, backs to the centre line.
# Channel 0 keeps R0 (pins west), channel 1 is mirrored (pins east).
set way_bottom [snap [expr {0.17 * $die_height}] $grid_y up]
foreach channel {0 1} orient {R0 MY} {
  set y $way_bottom
  foreach inst [macros_of fakeram7_64x256 $channel 2] {
    set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    if {$channel == 0} {
      set x [snap [expr {$centre_x - $width}] $grid_x up]
    } else {
      set x [snap $centre_x $grid_x up]
    }
    place_at $inst $x $y $orient
    dict set spine $channel x1 $x
    dict set spine $channel x2 [expr {$x + $width}]
    set y [snap [expr {$y + $height + 0.5}] $grid_y up]
  }
  dict set spine $channel y2 [expr {$y - 0.5}]
  if {[dict get $spine $channel y2] > 0.80 * $die_height} {
    utl::error FLW 913 "The spine of channel $channel ends above 0.80 H."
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
    set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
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
    utl::error FLW 914 "The tag macros of channel $channel reach the spine."
  }
}

# =============================================================================
# Write-data buffers
# =============================================================================

# On the outer edge of each column, centred at mid-height. Channel 0 is
# mirrored (pins east) and sits above the keep-out.
set keepout_top [lindex $::env(DMC_KEEPOUT) 3]
foreach channel {0 1} orient {MY R0} {
  set insts  [macros_of fakeregfile_128x64 $channel 2]
  set width  [ord::dbu_to_microns [[[lindex $insts 0] getMaster] getWidth]]
  set height [ord::dbu_to_microns [[[lindex $insts 0] getMaster] getHeight]]
  set gap    2.16
  set y [snap [expr {($die_height - 2 * $height - $gap) / 2.0}] $grid_y up]
  if {$channel == 0 && $y < $keepout_top + 2.0} {
    utl::error FLW 915 "The write-data buffers of channel 0 reach the keep-out."
  }
  if {$channel == 0} {
    set x [snap $core_x1 $grid_x up]
  } else {
    set x [snap [expr {$core_x2 - $width}] $grid_x down]
  }
  foreach inst $insts {
    place_at $inst $x $y $orient
    set y [snap [expr {$y + $height + $gap}] $grid_y up]
  }
}

# =============================================================================
# Spine mouths
# =============================================================================

# The macros are fixed, so the macro placer leaves them. Their halo is the
# row cut of MACRO_ROWS_HALO_X and _Y around each one.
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
