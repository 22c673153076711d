# =============================================================================
# cts.tcl : SRAM clock leaves, SDC reread and timing repair
# =============================================================================

set block [ord::get_db_block]

# =============================================================================
# Leaves of the register tree
# =============================================================================

proc is_clock_sink {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[$iterm isInputSignal] && [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] &&
                [[$iterm getMTerm] getName] eq "CLK"}]
}

# Follows a net back through tree buffers to its port. A clock gate on the
# way returns an empty name, because the builder balances gated branches
# apart from the register tree.
proc ungated_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$output getITerms] {
    incr sinks [is_clock_sink $iterm]
  }
  if {$sinks == 0} {
    continue
  }
  set root [ungated_root [[$inst findITerm A] getNet]]
  if {$root ne ""} {
    lassign [$inst getLocation] x y
    dict lappend leaves $root [list $inst $x $y]
  }
}

# =============================================================================
# SRAM clock pins
# =============================================================================

# Each SRAM gets a copy of the nearest ungated leaf buffer, placed beside the
# SRAM clock pins and fed DMC_SRAM_CLOCK_LEVELS levels above that leaf, so
# that the SRAM is clocked ahead of the flops for its input hold. Its 25 fF
# pin loads stay off the leaves of the flops.
set pins_by_macro {}
foreach entry $::dmc_sram_clock_pins {
  lassign $entry iterm net_name
  dict lappend pins_by_macro [[$iterm getInst] getName] $entry
}

set count 0
dict for {macro_name entries} $pins_by_macro {
  set macro [$block findInst $macro_name]
  set macro_box [$macro getBBox]
  set pin_box [[lindex $entries 0 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {([$pin_box xMin] + [$pin_box xMax]) / 2 < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - [ord::microns_to_dbu 1.5]}]
  } else {
    set x [expr {[$macro_box xMax] + [ord::microns_to_dbu 0.5]}]
  }

  set root [lindex $entries 0 1]
  if {![dict exists $leaves $root]} {
    utl::error FLW 951 "No ungated leaf buffer on clock $root for $macro_name."
  }
  set nearest ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $inst
      set best_distance $distance
    }
  }

  # The SRAMs need 50 ps of hold at their inputs. Tapping the tree
  # DMC_SRAM_CLOCK_LEVELS buffers above the leaf clocks them that much
  # earlier, which removes hold buffers and gives the read data the time.
  set source [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $::env(DMC_SRAM_CLOCK_LEVELS)} {incr level} {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set source [[$driver findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "dmc_sram_clkbuf_$count"]
  set net [odb::dbNet_create $block "dmc_sram_clknet_$count"]
  $net setSigType CLOCK
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  utl::info FLW 952 [format "%-52s on %s beside leaf %s, %.1f um away, fed from %s" $macro_name \
    [$buffer getName] [$nearest getName] [ord::dbu_to_microns $best_distance] [$source getName]]
  incr count
}
global_connect

# =============================================================================
# Gated branches
# =============================================================================

# The tree builder balances the clock gates' CLK pins, not the registers
# behind them, against the register tree, so gated registers arrived up to
# 130 ps before ungated ones after routing and missed setup from ungated
# launches. A chain of buffers ahead of each gate's CLK pin brings the mean
# arrival of its registers to that of the ungated registers at SS.
proc clock_gate_of {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^BUF} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc gated_arrivals {block} {
  set ungated {}
  set gated {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {![dict exists $corners slow]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set gate [clock_gate_of [[$inst findITerm CLK] getNet]]
    set time [expr {[dict get $corners slow] * 1e12}]
    if {$gate eq ""} {
      lappend ungated $time
    } else {
      dict lappend gated [$gate getName] $time
    }
  }
  set target [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
  set deficits {}
  dict for {name times} $gated {
    dict set deficits $name [expr {$target - [tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return [list $target $deficits]
}

# Register arrivals come from sign-off's own helper, which the SDC also uses.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_cell  BUFx2_ASAP7_75t_L
set stage_delay 16.0
set added 0

# Gated branches that arrive after the ungated mean cannot be made earlier,
# so the register tree is first delayed at its root to the latest of them.
lassign [gated_arrivals $block] target deficits
set late [expr {-[tcl::mathfunc::min {*}[dict values $deficits]]}]
set root_net [$block findNet clk_regs]
if {$root_net eq "NULL"} {
  utl::error FLW 956 "The register tree of clk (net clk_regs) was not found."
}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_buffer [[$iterm getInst] getName]
  }
}
set root_pin [get_pins $root_buffer/A]
lassign [[$block findInst $root_buffer] getLocation] x y
set count [expr {int(round($late / $stage_delay))}]
for {set index 0} {$index < $count} {incr index} {
  insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $root_pin] \
    -load_pins $root_pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name dmc_tree_delay_$index -net_name dmc_tree_delay_net_$index
  [[[$block findInst $root_buffer] findITerm A] getNet] setSigType CLOCK
}
utl::info FLW 957 [format "Latest gated branch %.1f ps after the ungated mean; %d delay buffers at the register tree root." $late $count]
estimate_parasitics -placement

set gate_cells {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  dict set gate_cells [[sta::sta_to_db_inst $cell] getName] $cell
}
foreach pass {1 2} {
  lassign [gated_arrivals $block] target deficits
  set worst [tcl::mathfunc::max {*}[dict values $deficits]]
  utl::info FLW 954 [format "Pass %d: ungated mean %.1f ps at SS, gated branches up to %.1f ps early." $pass $target $worst]
  dict for {name deficit} $deficits {
    set count [expr {int(round($deficit / $stage_delay))}]
    set gate [$block findInst $name]
    lassign [$gate getLocation] x y
    set clock_pin [get_pins -of_objects [dict get $gate_cells $name] -filter "lib_pin_name == CLK"]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $clock_pin] \
        -load_pins $clock_pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name dmc_gate_delay_$added -net_name dmc_gate_delay_net_$added
      [[$gate findITerm CLK] getNet] setSigType CLOCK
      incr added
    }
  }
  estimate_parasitics -placement
}
lassign [gated_arrivals $block] target deficits
utl::info FLW 955 [format "%d delay buffers ahead of clock gates; gated branches now %.1f to %.1f ps from the ungated mean." \
  $added [expr {-[tcl::mathfunc::max {*}[dict values $deficits]]}] [expr {-[tcl::mathfunc::min {*}[dict values $deficits]]}]]
global_connect

# =============================================================================
# Scan chains in tree order
# =============================================================================

source [file join [file dirname [file normalize [info script]]] scan_order.tcl]

# =============================================================================
# Constraints after the tree
# =============================================================================

# Port delays count from the mean clock arrival once the tree exists, so the
# SDC is read again with the tree's parasitics in place.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(DMC_SDC_FILE)
estimate_parasitics -placement

# =============================================================================
# Timing repair at both corners
# =============================================================================

# Hold misses at FF by endpoint pin
set hold_misses {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[string match fake* $cell] ? "SRAM" : [get_property $pin lib_pin_name]}]
  dict incr hold_misses $kind
}
utl::info FLW 953 "Hold misses at FF before repair by endpoint pin: $hold_misses"
report_checks -path_delay min -corner fast -format full_clock_expanded

# The platform bars the HB delay cells with *xp*. They are freed for this
# hold repair only, because with BUFx2 alone it passed 10,000 buffers
# without converging.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SRAM inputs after repair, to judge the early SRAM clock
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input"]
foreach path [find_timing_paths -path_delay max -to $sram_inputs -group_path_count 1] {
  utl::info FLW 958 [format "Worst setup slack into an SRAM input %.1f ps at %s" \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
foreach path [find_timing_paths -path_delay min -corner fast -to $sram_inputs -group_path_count 1] {
  utl::info FLW 959 [format "Worst hold slack into an SRAM input at FF %.1f ps" [get_property $path slack]]
}
