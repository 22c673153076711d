# =============================================================================
# scan_procs.tcl : clock domain and crossing tests for scan order
# =============================================================================

# The clock net is followed back through clock gates, buffers and inverters
# to its port. The answer is cached per net.
proc clock_port {net} {
  global dmc_clock_port
  if {[info exists dmc_clock_port($net)]} {
    return $dmc_clock_port($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master_name [[$driver getMaster] getName]
      if {[regexp {^ICG} $master_name]} {
        set port [clock_port [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set port [clock_port [[$driver findITerm A] getNet]]
      }
    }
  }
  set dmc_clock_port($net) $port
  return $port
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# A flop whose data cone reaches a register of another clock domain within
# a few gates is the first stage of a synchronizer, or captures data held
# across the crossing. Neither may end a chain.
proc receives_crossing {inst domain} {
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[is_register $driver]} {
          set clock_pin [$driver findITerm CLK]
          if {$clock_pin ne "NULL" && [clock_port [$clock_pin getNet]] ne $domain} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

