# =============================================================================
# liberty_model_check.tcl : port slacks of a block or its model
# =============================================================================

# liberty_model_check.py writes a session script that sets the array check
# and sources this file. It reads check(result) only if that ends on END.

set_cmd_units -time ps -capacitance fF

# =============================================================================
# Design
# =============================================================================

foreach library $check(libraries) {
  read_liberty $library
}

# Late model for setup, its early twin for hold
if {$check(late_model) ne ""} {
  read_liberty -max $check(late_model)
  read_liberty -min $check(early_model)
}
read_verilog $check(netlist)
link_design $check(top)
if {$check(spef) ne ""} {
  read_spef $check(spef)
}
read_sdc $check(sdc)
set_propagated_clock [all_clocks]

set result [open $check(result) w]

# =============================================================================
# Queries
# =============================================================================

proc report_lines {prefix text} {
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      puts $::result "$prefix $line"
    }
  }
}

# Worst slack of the paths from an input or to an output, INF without one.
# find_timing_paths gives one path for each path group.
proc path_slack {port side} {
  if {[get_full_name $port] in $::check(register_ends)} {
    set ends [find_timing_paths -from $port -to [all_registers] -path_delay $side]
  } elseif {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side]
  }
  set worst INF
  foreach end $ends {
    set value [get_property $end slack]
    if {$worst eq "INF" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# A port with no required time (all zero in report_required) or held
# constant by case analysis gets a made-up pin slack from OpenSTA, minus
# its arrival (scan_en, an input without load), so such ports are timed by
# their paths. Every check(sample)th other port is timed both ways, and the
# caller compares the two.
proc unsure {port} {
  set pin [sta::get_port_pin $port]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return 1
  }
  sta::redirect_string_begin
  report_required -digits 4 $pin
  foreach value [regexp -all -inline {[-+]?[0-9]+\.[0-9]+} [sta::redirect_string_end]] {
    if {$value != 0} {
      return 0
    }
  }
  return 1
}

proc port_slacks {pass} {
  set ports {}
  set unsure {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in $::check(clock_ports)} {
      puts $::result [format "PORT %s %-6s %-14s %-14s clock %s" $pass [get_property $port direction] \
        INF INF [get_full_name $port]]
      continue
    }
    if {[get_full_name $port] in $::check(register_ends) || [unsure $port]} {
      lappend unsure $port
      continue
    }
    lappend ports $port
    puts $::result [format "PORT %s %-6s %-14s %-14s pin %s" $pass [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min] [get_full_name $port]]
  }

  set index 0
  foreach port $ports {
    if {$index % $::check(sample) == 0} {
      puts $::result [format "SAMPLE %s %s %s %s %s %s" $pass [get_property $port slack_max] [path_slack $port max] \
        [get_property $port slack_min] [path_slack $port min] [get_full_name $port]]
    }
    incr index
  }
  foreach port $unsure {
    puts $::result [format "PORT %s %-6s %-14s %-14s path %s" $pass [get_property $port direction] \
      [path_slack $port max] [path_slack $port min] [get_full_name $port]]
  }
}

proc arrivals {pass} {
  set index 0
  foreach name $::check(reference_pins) {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
      error "reference pin $name: [llength $pins] pins found"
    }
    sta::redirect_string_begin
    report_arrival -digits 4 [lindex $pins 0]
    report_lines "ARRIVAL $pass $index" [sta::redirect_string_end]
    incr index
  }
}

proc latencies {pass} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 4
  report_lines "LATENCY $pass" [sta::redirect_string_end]
}

# =============================================================================
# Reference pins, port slacks and clock latency
# =============================================================================

arrivals handoff
port_slacks handoff
latencies handoff

puts $result END
close $result
