# =============================================================================
# pre_cts.tcl : clock wire RC and SRAM clock pins off the tree
# =============================================================================

# The platform estimates clock wires at 51 ohm/um, which is M2. The tree is
# routed on M5 and above, so it is built and timed with M5's values.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well before the flops and costs hold buffers on every SRAM input. The SRAM
# clock pins are taken off clk here, and cts.tcl hangs them on the register
# tree once it is built.
set ::dmc_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::dmc_sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "[llength $::dmc_sram_clock_pins] SRAM clock pins taken off the clock nets."
