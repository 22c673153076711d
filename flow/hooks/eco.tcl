# =============================================================================
# eco.tcl : timing repair on the routed block
# =============================================================================

# Run by flow.mk in the FLOW_VARIANT eco on the base flow's 6_final.odb
# (DMC_ECO_START) and its SPEF (DMC_ECO_SPEF), and again in eco2 on the
# first round's result with its own extraction. It writes 6_1_fill.odb and
# 6_final.sdc, from which ORFS's final report and GDS merge run as in the
# base flow.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DMC_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# =============================================================================
# Parasitics and constraints
# =============================================================================

# The final report's extraction, read into each corner. Extracting here
# would drop the router's patches and break the detailed route that follows.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(DMC_ECO_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(DMC_SDC_FILE)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns

# =============================================================================
# Repair
# =============================================================================

# Cells and connections as routed, to find the nets that the repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# A later round starts from a block whose guides cover only the nets that
# the round before rerouted, and an incremental global route then stops
# repair with RSZ-0074. A full global route before repair is no cure: it
# drops the parasitics read from the SPEF. Later rounds therefore repair
# without the incremental route and route the touched nets globally after.
set incremental [expr {$::env(DMC_ECO_ROUND) == 1}]
if {$incremental} {
  global_route -start_incremental
}
# Without the incremental route, a resize or a new buffer in a later round
# stopped OpenROAD in the global router's callback (narrow revision, signal
# 11 in GlobalRouter::addDirtyNet). A later round therefore repairs only
# what misses at zero margin, and a block that meets timing passes through.
proc worst_slack_ps {kind} {
  set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack] 0]
  return [get_property $path slack]
}
set setup_margin [expr {$incremental ? $::env(DMC_ECO_SETUP_MARGIN) : 0}]
set hold_margin  [expr {$incremental ? $::env(DMC_ECO_HOLD_MARGIN) : 0}]
set slew_misses  [sta::max_slew_violation_count]
if {$incremental || $slew_misses > 0} {
  repair_design -slew_margin 5
}
if {$incremental || [worst_slack_ps max] < 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}

# The HB delay cells are freed for hold repair only. Freed before the slew
# repair, one of them became a repeater on 22 fF and gave 429 ps of slew.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if {$incremental || [worst_slack_ps min] < 0} {
  repair_timing -hold -hold_margin $hold_margin
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed, or that reaches a new, resized or
# moved cell, are removed, so that the router connects them afresh. A net
# whose loads went to a clone or a new buffer keeps its driver, so it is
# found by its pins.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# The router can leave a net's via landing on the first track beside an
# obstruction's edge, too close to it (M5 against the keep-out, seen on both
# revisions), and its own iterations do not move it. Each net of a marker
# against an obstruction in the start's route report is routed again, with a
# guard for this round only on the marker's layer: a band 0.2 um deep along
# the whole edge of each obstruction that the marker touches. A box around
# the marker, or a band 5 um to either side of it, only moved the landing
# along the edge (narrow revision, run rel-4). Other nets' wires in the band
# are routed again by the router's own repair.
set report [open $::env(DMC_ECO_DRC)]
set lines [split [read $report] "\n"]
close $report
set guards {}
set obstructions [$block getObstructions]
foreach line $lines {
  if {[regexp {^\s*srcs:} $line]} {
    set sources $line
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
               -> x1 y1 x2 y2 layer_name]} {
    if {![string match *obstruction* $sources]} {
      continue
    }
    set nets [regexp -all -inline {net:\S+} $sources]
    if {[llength $nets] == 0} {
      utl::error FLW 962 "Route marker against an obstruction without a net: $sources"
    }
    foreach item $nets {
      set net [$block findNet [string range $item 4 end]]
      if {$net eq "NULL"} {
        utl::error FLW 963 "Net $item of a route marker is not in the block."
      }
      dict set touched [$net getName] $net
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set depth [ord::microns_to_dbu 0.2]
    set near [ord::microns_to_dbu 0.1]
    set mx1 [ord::microns_to_dbu $x1]
    set my1 [ord::microns_to_dbu $y1]
    set mx2 [ord::microns_to_dbu $x2]
    set my2 [ord::microns_to_dbu $y2]
    set bands 0
    foreach obstruction $obstructions {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set ox1 [$box xMin]
      set oy1 [$box yMin]
      set ox2 [$box xMax]
      set oy2 [$box yMax]
      if {$mx2 < $ox1 - $near || $mx1 > $ox2 + $near || $my2 < $oy1 - $near || $my1 > $oy2 + $near} {
        continue
      }
      if {$my1 >= $oy2 - $near} {
        set band [list $ox1 $oy2 $ox2 [expr {$oy2 + $depth}]]
      } elseif {$my2 <= $oy1 + $near} {
        set band [list $ox1 [expr {$oy1 - $depth}] $ox2 $oy1]
      } elseif {$mx1 >= $ox2 - $near} {
        set band [list $ox2 $oy1 [expr {$ox2 + $depth}] $oy2]
      } elseif {$mx2 <= $ox1 + $near} {
        set band [list [expr {$ox1 - $depth}] $oy1 $ox1 $oy2]
      } else {
        continue
      }
      lappend guards [odb::dbObstruction_create $block $layer {*}$band]
      incr bands
    }
    if {$bands == 0} {
      utl::error FLW 966 "No obstruction on $layer_name beside the route marker at ($x1, $y1)."
    }
  } elseif {[string trim $line] ne "" && ![regexp {^violation type:} $line]} {
    utl::error FLW 964 "Route report line not understood: $line"
  }
}
utl::info FLW 965 "Guard bands along obstructions for the nets of route markers: [llength $guards]."

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 960 "[dict size $touched] nets rerouted after the repair."
if {$incremental} {
  global_route -end_incremental
} else {
  source [file join [file dirname [file normalize [info script]]] global_route.tcl]
  global_route
}
global_connect

# =============================================================================
# Route and fill
# =============================================================================

set_propagated_clock [all_clocks]

# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the repair did not touch (base revision, run rel-5, the SE pin of
# an unchanged flop beside new cells). Its output is kept, and the wires of
# each named pin's net are removed before the router runs again, at most
# three times in all. Any other stop ends the round.
proc pins_without_access {text} {
  set pins {}
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
set route_round 0
while {1} {
  incr route_round
  utl::teeStringBegin
  set route_failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
      -droute_end_iter 64 -verbose 1
  } route_message]
  set route_output [utl::teeStringEnd]
  if {!$route_failed} {
    break
  }
  set pins [pins_without_access $route_output]
  if {[llength $pins] == 0 || $route_round >= 3} {
    utl::error FLW 967 "Detailed route stopped in round $route_round: $route_message"
  }
  foreach pin $pins {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term_name [string range $pin [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 968 "Pin $pin of DRT-1231 is not in the block."
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 968 "Pin $pin of DRT-1231 has no net."
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::info FLW 969 "Route round $route_round stopped at $pin without an access point; wires of [$net getName] removed."
  }
}
if {![design_is_routed]} {
  utl::error FLW 961 "Nets are left unrouted after the repair."
}
foreach guard $guards {
  odb::dbObstruction_destroy $guard
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
