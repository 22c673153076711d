# =============================================================================
# scan_stitch.tcl : scan chains in the base's order
# =============================================================================

# The chains keep the flop order of the base, so that every SI pin of the
# narrow netlist meets the same QN as in the frozen design. Chains stitched
# afresh by placement would rewire the scan inputs of almost every flop.
set block [ord::get_db_block]
set chain_count 16

# =============================================================================
# Chain order of the base
# =============================================================================

set base_path $::env(DMC_BASE_ODB)
if {![file exists $base_path]} {
  utl::error FLW 1121 "Base database $base_path is missing."
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_path
set base_block [[$base_db getChip] getBlock]

# The net and every net behind buffers and inverters on it, as repair and
# port buffering leave them on the base's chains. Only the successor's SI
# can lie on a net that the flop drives through them.
proc through_buffers {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 256} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc next_flop {net} {
  foreach candidate [through_buffers $net] {
    foreach iterm [$candidate getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

set orders {}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$base_block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 1122 "Base port scan_in\[$chain\] drives no chain."
  }
  set names {}
  set seen {}
  set net [$bterm getNet]
  while {[set flop [next_flop $net]] ne ""} {
    set name [$flop getName]
    if {[dict exists $seen $name]} {
      utl::error FLW 1123 "Base chain $chain loops at $name."
    }
    dict set seen $name 1
    lappend names $name
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  lappend orders $names
  incr total [llength $names]
}
odb::dbDatabase_destroy $base_db

# Every scan flop of this netlist is in exactly one base chain
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
if {$total != [dict size $flops]} {
  utl::error FLW 1124 "The base chains hold $total flops, this netlist [dict size $flops] scan flops."
}
set chains {}
foreach names $orders {
  set insts {}
  foreach name $names {
    if {![dict exists $flops $name]} {
      utl::error FLW 1125 "Base chain flop $name is no scan flop here."
    }
    lappend insts [dict get $flops $name]
    dict unset flops $name
  }
  lappend chains $insts
}

# =============================================================================
# Stitching
# =============================================================================

# The clock port of a chain, for its line in the chain list
source [file join [file dirname [file dirname [file normalize [info script]]]] hooks scan_procs.tcl]

# A BUFx2 beside the port, between the port's net and the chain. For an
# input, the chain side is a new net that is returned.
proc port_buffer {block bterm net name chain_net direction} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set pin_box [$bterm getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$direction eq "input"} {
    set chain_net [odb::dbNet_create $block $chain_net]
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_net
  return $chain_net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1126 "Port $name is missing."
  }
  return $bterm
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain domain length ; then one line a flop from scan_in to scan_out, in the base's order."
puts $report "# Every element is an SDFH, which stores and drives the inverse of SI on QN."
set chain 0
foreach insts $chains {
  # scan_in, through its input buffer if the flow gave it one, else
  # through a new one
  set in_bterm [port_net $block "scan_in\[$chain\]"]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_chain$chain"]
    $in_bterm connect $in_net
  }
  set buffered 0
  foreach iterm [$in_net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set in_net [[[$iterm getInst] findITerm Y] getNet]
      set buffered 1
    }
  }
  if {!$buffered} {
    set in_net [port_buffer $block $in_bterm $in_net "scan_in_buffer$chain" "scan_in_buffered$chain" input]
  }

  set previous $in_net
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous [$qn getNet]
  }

  # scan_out, through its output buffer if the flow gave it one
  set out_bterm [port_net $block "scan_out\[$chain\]"]
  set out_net   [$out_bterm getNet]
  set driver ""
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set old_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $previous
  } else {
    set old_net $out_net
    $out_bterm disconnect
    set port_side [odb::dbNet_create $block "scan_out_buffered$chain"]
    $out_bterm connect $port_side
    port_buffer $block $out_bterm $previous "scan_out_buffer$chain" $port_side output
  }

  # The tie cell that held scan_out low goes once it drives nothing
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }

  set domain [clock_port [[[lindex $insts 0] findITerm CLK] getNet]]
  puts $report "chain $chain $domain [llength $insts]"
  foreach inst $insts {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 1127 [format "Scan chain %2d: %-7s %5d flops in the base's order" $chain $domain [llength $insts]]
  incr chain
}
close $report
