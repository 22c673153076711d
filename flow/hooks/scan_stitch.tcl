# =============================================================================
# scan_stitch.tcl : 16 scan chains by placement
# =============================================================================

set block [ord::get_db_block]
set core_chains 15

source [file join [file dirname [file normalize [info script]]] scan_procs.tcl]

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain ne "clk" && $domain ne "reg_clk"} {
    utl::error FLW 930 "Scan flop [$inst getName] is clocked from '$domain', not clk or reg_clk."
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $x $y $inst]
}
foreach domain {clk reg_clk} {
  if {![dict exists $flops $domain]} {
    utl::error FLW 931 "No scan flops in the $domain domain."
  }
}

# =============================================================================
# Chain order
# =============================================================================

# clk flops are cut into 15 vertical strips of equal count, each walked
# south to north or north to south in turn. The reg_clk flops form chain 15.
set chains {}
set core_flops [lsort -integer -index 0 [dict get $flops clk]]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  set strip [lsort -integer -index 1 [lrange $core_flops $first $last]]
  if {$chain % 2} {
    set strip [lreverse $strip]
  }
  lappend chains clk $strip
}
lappend chains reg_clk [lsort -integer -index 1 [dict get $flops reg_clk]]

# =============================================================================
# Stitching
# =============================================================================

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
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $chain_net
    return $chain_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_net
  return $chain_net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "Port $name is missing."
  }
  return $bterm
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain domain length ; then one line a flop from scan_in to scan_out."
puts $report "# Every element is an SDFH, which stores and drives the inverse of SI on QN."
set chain 0
foreach {domain members} $chains {
  set insts {}
  foreach member $members {
    lappend insts [lindex $member 2]
  }

  # The last element must not receive a crossing
  set end [expr {[llength $insts] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![receives_crossing [lindex $insts $index] $domain]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 933 "Chain $chain has no flop that may end it."
  }
  if {$index != $end} {
    set tail [lindex $insts $index]
    set insts [linsert [lreplace $insts $index $index] end $tail]
  }

  # scan_in, through its input buffer if the flow gave it one, else through
  # a new one, so that no port meets a flop directly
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

  puts $report "chain $chain $domain [llength $insts]"
  foreach inst $insts {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 934 [format "Scan chain %2d: %-7s %5d flops" $chain $domain [llength $insts]]
  incr chain
}
close $report
