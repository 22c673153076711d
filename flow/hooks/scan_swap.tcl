# =============================================================================
# scan_swap.tcl : plain flops to scan flops, by odb
# =============================================================================

# DFFHQN and SDFH both store the inverted data and drive it on QN, so the
# swap keeps the function. A flop with Q (DFFHQx4) needs an inverter after
# the scan flop. Flops with an asynchronous reset have no scan twin and are
# left alone. The supply pins of the new flops are joined by the grid
# stage's global connections.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped  0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x([1-4])_ASAP7_75t_(L|SL|R)$} $master_name -> edge inverting size vt]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${size}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin for [$inst getName] ($master_name)."
  }

  # Connections of the plain flop
  set nets {}
  foreach pin_name {D CLK QN Q} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin_name [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]

  foreach pin_name {D CLK} {
    if {[dict exists $nets $pin_name]} {
      [$scan_inst findITerm $pin_name] connect [dict get $nets $pin_name]
    }
  }
  [$scan_inst findITerm SE] connect $scan_en

  if {[dict exists $nets QN]} {
    [$scan_inst findITerm QN] connect [dict get $nets QN]
  }
  if {[dict exists $nets Q]} {
    set qn_net  [odb::dbNet_create $block "${name}_qn"]
    set inverter [odb::dbInst_create $block [$db findMaster "INVx2_ASAP7_75t_${vt}"] "${name}_q_inv"]
    [$scan_inst findITerm QN] connect $qn_net
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}

utl::info FLW 902 "Scan swap: $swapped flops to scan flops, $inverted with an inverter for Q."
