# =============================================================================
# ci_checks.tcl : constraint, macro and supply checks of a placed block
# =============================================================================

# Run through ORFS's 'run' target, with DMC_CHECK_ODB and DMC_CHECK_MODE set.
# Every failure is counted, and the run ends in an error if any was found.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DMC_CHECK_ODB)

set mode     $::env(DMC_CHECK_MODE)
set failures 0
set project  [file dirname [file dirname $::env(DMC_SDC_FILE)]]
proc fail {message} {
  upvar failures failures
  incr failures
  puts "FAIL $message"
}

# =============================================================================
# Constraints of the mode, read as sign-off reads them
# =============================================================================

# The test ports are held by case analysis here, as in sign-off.
unset -nocomplain ::env(DMC_TEST_PORTS_FREE)
utl::teeStringBegin
read_sdc $project/constraints/$mode.sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {not found} $sdc_log]
if {$unmatched} {
  fail "$mode: $unmatched names in the SDC match nothing"
} else {
  puts "PASS $mode: every name in the SDC matches"
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift and capture the gated registers look unclocked. Unconstrained
# endpoints are counted in func here, and in every mode by the early
# sign-off run, which times those registers.
set setup_checks {-multiple_clock -no_clock -loops -generated_clocks}
if {$mode eq "func"} {
  lappend setup_checks -unconstrained_endpoints
}
utl::teeStringBegin
check_setup -verbose {*}$setup_checks
set setup_log [string trim [utl::teeStringEnd]]

# The spare flops have their clock pin tied low on purpose. A list of
# unclocked pins that holds spare flops and nothing else is taken out of
# the log; any other pin in it keeps the whole list, and the check fails.
set kept {}
set lines [split $setup_log "\n"]
set spare_flops 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set pins [lrange $lines [expr {$index + 1}] [expr {$index + $count}]]
    if {[llength [lsearch -all -regexp $pins {^\s+spare_\d+_\d+_flop\d+/CLK$}]] == $count} {
      set spare_flops $count
      incr index $count
      continue
    }
  }
  lappend kept $line
}
set setup_log [string trim [join $kept "\n"]]
if {$spare_flops} {
  puts "NOTE $mode: $spare_flops spare flops have no clock, their clock pins tied low"
}
if {$setup_log ne ""} {
  fail "$mode: check_setup reports problems ([join $setup_checks { }])"
} else {
  puts "PASS $mode: check_setup is clean ([join $setup_checks { }])"
}

if {$mode ne "func"} {
  if {$failures} {
    utl::error FLW 940 "$failures checks failed in mode $mode."
  }
  exit
}

# =============================================================================
# Macro placement
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.054]
set m4_pitch   [ord::microns_to_dbu 0.048]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    incr macro_faults
    puts "  [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr macro_faults
    puts "  [$inst getName] leaves the core"
  }
  if {[$box xMin] % $site_width || [$box yMin] % $m4_pitch} {
    incr macro_faults
    puts "  [$inst getName] is off the site or M4 track grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      incr macro_faults
      puts "  [$inst getName] overlaps [$other getName]"
    }
  }
}
if {$macro_faults || [llength $macros] != 12} {
  fail "macros: [llength $macros] found, $macro_faults placement faults"
} else {
  puts "PASS macros: 12 fixed, inside the core, on grid, without overlap"
}

# =============================================================================
# Supplies
# =============================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "supplies: $unconnected supply pins on no net"
} else {
  puts "PASS supplies: every supply pin is on a supply net"
}

# Cells are not legalized before detailed placement, so only fixed
# instances are held to the grid there.
set grid_args [expr {[string match *3_3_* $::env(DMC_CHECK_ODB)] ? "-floorplanning" : ""}]
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name {*}$grid_args} message]} {
    fail "grid: $net_name $message"
  } else {
    puts "PASS grid: $net_name connected"
  }
}

if {$failures} {
  utl::error FLW 940 "$failures checks failed."
}
