# =============================================================================
# scan_order.tcl : core scan chains reordered along the clock tree
# =============================================================================

# Sourced by cts.tcl once the tree is built. Links between flops of one leaf
# needed no hold buffer on the first tree, while links across unrelated
# leaves took 2,770 of them. The 15 core chains are therefore cut afresh
# from the core scan flops in the order of the tree: leaves under one
# driver stay together, and a leaf's flops follow each other.

source [file join [file dirname [file normalize [info script]]] scan_procs.tcl]

set block [ord::get_db_block]
set core_chains 15

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Tree path of a clock net, root first, as a sortable key. Each level is
# the driver's name padded with its location, so that siblings sort by place.
proc tree_key {net} {
  set key {}
  for {set level 0} {$level < 40} {incr level} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    lassign [$driver getLocation] x y
    set key [linsert $key 0 [format "%08d%08d" [expr {$x / 1000}] [expr {$y / 1000}]]]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [join $key /]
}

# =============================================================================
# Chain ends
# =============================================================================

# The chain side of a scan port: for scan_in the net after its buffers,
# for scan_out the buffer nearest the chain. Only buffers that serve the
# port alone are followed: a repair buffer on the last flop's output that
# also drives logic must stay on that flop.
proc port_side_net {block name direction} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 970 "Port $name is missing or unconnected."
  }
  set net [$bterm getNet]
  set buffer ""
  for {set step 0} {$step < 20} {incr step} {
    if {$direction eq "input"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
        break
      }
      set buffer [lindex $loads 0]
      set net [[$buffer findITerm Y] getNet]
    } else {
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$buffer ne "" && $loads != 1} {
        break
      }
      set buffer $driver
      set net [[$buffer findITerm A] getNet]
    }
  }
  if {$buffer eq ""} {
    utl::error FLW 971 "Port $name has no port buffer."
  }
  return [expr {$direction eq "input" ? $net : $buffer}]
}

set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chain_inputs [port_side_net $block "scan_in\[$chain\]" input]
  lappend chain_outputs [port_side_net $block "scan_out\[$chain\]" output]
}

# The reg_clk chain keeps its order from placement: it is traced here for
# the chain list.
set reg_chain {}

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

set net [port_side_net $block "scan_in\[$core_chains\]" input]
while {[llength $reg_chain] < 100000} {
  set next [scan_load $net]
  if {$next eq ""} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] &&
          [[$inst findITerm Y] getNet] ne "NULL" && [scan_load [[$inst findITerm Y] getNet]] ne ""} {
        set next [scan_load [[$inst findITerm Y] getNet]]
      }
    }
  }
  if {$next eq ""} {
    break
  }
  lappend reg_chain [$next getName]
  set net [[$next findITerm QN] getNet]
}

# =============================================================================
# Core scan flops in tree order
# =============================================================================

set flops {}
set feeders {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[clock_port $clock_net] ne "clk"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list [tree_key $clock_net] $x $y $inst]

  # Buffers that placement repair put on a scan link go with the old link
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL" && [lsearch -exact $chain_inputs $net] < 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    dict set feeders [$driver getName] $driver
    set net [[$driver findITerm A] getNet]
  }
}
set flops [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $flops]]]
set total [llength $flops]

# =============================================================================
# Stitching
# =============================================================================

foreach entry $flops {
  [[lindex $entry 3] findITerm SI] disconnect
}

set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
puts $report "# chain domain length ; then one line a flop from scan_in to scan_out."
puts $report "# Every element is an SDFH, which stores and drives the inverse of SI on QN."
set leaf_changes 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  set insts {}
  foreach entry [lrange $flops $first $last] {
    lappend insts [lindex $entry 3]
  }

  # The last element must not receive a crossing
  set end [expr {[llength $insts] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![receives_crossing [lindex $insts $index] clk]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 972 "Chain $chain has no flop that may end it."
  }
  if {$index != $end} {
    set tail [lindex $insts $index]
    set insts [linsert [lreplace $insts $index $index] end $tail]
  }

  set previous [lindex $chain_inputs $chain]
  set previous_leaf ""
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous [$qn getNet]
    set leaf [net_driver [[$inst findITerm CLK] getNet]]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_changes
    }
    set previous_leaf $leaf
  }
  [[lindex $chain_outputs $chain] findITerm A] connect $previous

  puts $report "chain $chain clk [llength $insts]"
  foreach inst $insts {
    puts $report "  [$inst getName]"
  }
}

# The reg_clk chain keeps its order from placement
set chain $core_chains
puts $report "chain $chain reg_clk [llength $reg_chain]"
foreach name $reg_chain {
  puts $report "  $name"
}
close $report

# Old link buffers that now drive nothing
set removed 0
dict for {name buffer} $feeders {
  set output [[$buffer findITerm Y] getNet]
  set loads 0
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      incr loads [$iterm isInputSignal]
    }
    incr loads [llength [$output getBTerms]]
  }
  if {$loads == 0} {
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
utl::info FLW 973 [format "%d core scan flops in %d chains by tree order, %d links between leaves, %d link buffers removed." \
  $total $core_chains $leaf_changes $removed]
