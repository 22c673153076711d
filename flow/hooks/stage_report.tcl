# =============================================================================
# stage_report.tcl : timing, clock tree and area after a stage
# =============================================================================

# Run through ORFS's 'run' target with DMC_CHECK_ODB and DMC_STAGE (cts,
# grt, route or final) set. The functional mode is read as sign-off reads
# it, with the test ports held low, at SS, FF and TT.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(DMC_STAGE)

# =============================================================================
# Libraries by corner
# =============================================================================

# TT has no list of its own in the configuration. It takes the platform's
# TT cells, the SRAM views (typical only) and the RVT sequential TT view.
set typical_libs $::env(TC_NLDM_LIB_FILES)
foreach file $::env(SLOW_LIB_FILES) {
  if {[string match *fake* $file]} {
    lappend typical_libs $file
  } elseif {[string match *SEQ_RVT_SS* $file]} {
    lappend typical_libs [string map {_SS_ _TT_} $file]
  }
}
define_corners slow fast typ
foreach corner {slow fast typ} files [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES) $typical_libs] {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $::env(DMC_CHECK_ODB)
set block [ord::get_db_block]

# =============================================================================
# Parasitics
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl
switch $stage {
  cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  default {
    # One extraction, read into each corner separately. A single read
    # without -corner left fast-corner hold a few ps off.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(REPORTS_DIR)/dmc_${stage}.spef
    write_spef $spef
    foreach corner {slow fast typ} {
      read_spef -corner $corner $spef
    }
  }
}

unset -nocomplain ::env(DMC_TEST_PORTS_FREE)
set ::clock_tree_built 1
read_sdc $::env(DMC_SDC_FILE)

set report [open $::env(REPORTS_DIR)/dmc_stage_${stage}.rpt w]
proc say {line} {
  upvar report report
  puts $report $line
  puts $line
}
say "stage $stage, [file tail $::env(DMC_CHECK_ODB)]"

# =============================================================================
# Slack
# =============================================================================

proc worst_slack {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
}

set setup_tns 0.0
set violations 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set setup_tns [expr {$setup_tns + [get_property $path slack]}]
  incr violations
}
say ""
say [format "setup WNS at SS       %9s ps" [worst_slack max slow]]
say [format "setup TNS at SS       %9.1f ps over %d endpoints" $setup_tns $violations]
say [format "setup WNS at FF       %9s ps" [worst_slack max fast]]
say [format "hold WNS at FF        %9s ps" [worst_slack min fast]]
say [format "hold WNS at SS        %9s ps" [worst_slack min slow]]

# =============================================================================
# Clock arrival at the registers
# =============================================================================

# Latency of each register's active edge, from sign-off's own helper that
# the SDC sources. Values are in seconds.
set latencies [::clock_arrival::latencies]

proc spread {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

say ""
say [format "%-8s %-5s %6s %9s %9s %9s %9s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps"]
set means {}
dict for {clock pins} $latencies {
  foreach corner {slow fast typ} {
    set values {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend values [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    if {![llength $values]} continue
    lassign [spread $values] low mean high
    dict set means $clock $corner $mean
    say [format "%-8s %-5s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
  }
}

# =============================================================================
# Port registers by edge
# =============================================================================

# Registers that a port path starts or ends at, grouped by the die edge of
# the port, with their largest distance from the clock's mean arrival.
set die [$block getDieArea]
proc edge_of {bterm die} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south \
                      [expr {[$die xMax] - $x}] east [expr {$x - [$die xMin]}] west]
  set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  return $best
}
# Clocks, resets (bounded without clock latency) and the static test ports
# carry no port budget.
set unbudgeted {clk reg_clk rst_n reg_rst_n scan_en test_mode}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $unbudgeted} continue
  dict lappend ports [edge_of $bterm $die],[$bterm getIoType] [$bterm getName]
}

proc register_of {pin} {
  if {[catch {get_full_name [get_cells -of_objects $pin]} name]} {
    return ""
  }
  return $name
}
set clock_pins {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    dict set clock_pins [register_of $pin] [list $clock $corners]
  }
}

say ""
say [format "%-6s %-8s %5s %-5s %13s" edge clock regs corner "worst dev ps"]
foreach edge {north south east west} {
  set registers {}
  if {[dict exists $ports $edge,INPUT]} {
    foreach pin [get_fanout -from [get_ports [dict get $ports $edge,INPUT]] -endpoints_only -flat] {
      dict set registers [register_of $pin] 1
    }
  }
  if {[dict exists $ports $edge,OUTPUT]} {
    foreach pin [get_fanin -to [get_ports [dict get $ports $edge,OUTPUT]] -startpoints_only -flat] {
      dict set registers [register_of $pin] 1
    }
  }
  set by_clock {}
  foreach register [dict keys $registers] {
    if {[dict exists $clock_pins $register]} {
      lassign [dict get $clock_pins $register] clock corners
      dict lappend by_clock $clock $corners
    }
  }
  dict for {clock entries} $by_clock {
    foreach corner {slow fast typ} {
      set worst 0.0
      foreach corners $entries {
        if {![dict exists $corners $corner]} continue
        set deviation [expr {abs([dict get $corners $corner] * 1e12 - [dict get $means $clock $corner])}]
        set worst [expr {max($worst, $deviation)}]
      }
      say [format "%-6s %-8s %5d %-5s %13.1f" $edge $clock [llength $entries] $corner $worst]
    }
  }
}

# =============================================================================
# Clock pin slew at TT
# =============================================================================

# Vertex_slew takes the worst over every corner, so the TT scene is named.
set typical [list [sta::find_scene typ]]
set worst_slew 0.0
set worst_pin ""
set sinks [concat [sta::all_registers -clock_pins] \
  [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*" *] -filter "name =~ *clk"]]
foreach pin $sinks {
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [string trim [sta::Vertex_slew_scenes_string $vertex $rf $typical max 0 3]]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
}
say ""
say [format "clock pin slew at TT  %9.1f ps at %s" $worst_slew $worst_pin]

# =============================================================================
# Area
# =============================================================================

set cells 0
set area 0.0
set tree_buffers 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^(clkbuf|delaybuf|dmc_sram_clkbuf)} [$inst getName]]} {
    incr tree_buffers
  } elseif {[regexp {^hold} [$inst getName]]} {
    incr hold_cells
  }
}
say ""
say [format "cells %d, cell area %.0f um2, tree buffers %d, hold cells %d" $cells $area $tree_buffers $hold_cells]
utl::teeStringBegin
report_design_area
say [string trim [utl::teeStringEnd]]

# =============================================================================
# Router figures
# =============================================================================

set logs $::env(LOG_DIR)
if {$stage ne "cts" && [file exists $logs/5_1_grt.log]} {
  set handle [open $logs/5_1_grt.log]
  set text [read $handle]
  close $handle
  foreach line [regexp -all -inline -line {^Total\s+\d+.*$} $text] {
    set last $line
  }
  if {[info exists last]} {
    say "global route: $last"
  }
}
if {$stage in {route final} && [file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
  set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  say "detailed route DRC markers: $markers"
}
close $report
