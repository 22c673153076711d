# =============================================================================
# views.tcl : hand-off views of one corner
# =============================================================================

# Run once a corner, with CORNERS set to that corner alone. With both
# corners loaded, the fast model gets the slow clock-to-output and hides
# hold misses at the top level.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DMC_VIEWS_RESULTS)/6_final.odb

set corner [lindex $::env(CORNERS) 0]
set views  $::env(DMC_VIEWS_DIR)
set stem   $::env(DMC_VIEWS_NAME)
file mkdir $views

# =============================================================================
# Abstract
# =============================================================================

# Written ahead of the extraction, which drops the router's patches from
# the database in memory. write_abstract_lef obstructs the whole outline on
# every occupied layer. The keep-out holds no shape of the block on any
# layer, so it is cut out of those obstructions and the top level sees it
# free.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$stem.lef

  set die    [[ord::get_db_block] getDieArea]
  set die_x2 [ord::dbu_to_microns [$die xMax]]
  set die_y2 [ord::dbu_to_microns [$die yMax]]
  lassign $::env(DMC_KEEPOUT) keep_x1 keep_y1 keep_x2 keep_y2

  set pieces {}
  foreach {x1 y1 x2 y2} [list 0 0 $keep_x1 $die_y2  $keep_x2 0 $die_x2 $die_y2 \
                              $keep_x1 0 $keep_x2 $keep_y1  $keep_x1 $keep_y2 $keep_x2 $die_y2] {
    if {$x2 > $x1 && $y2 > $y1} {
      lappend pieces [format "     RECT  %.4f %.4f %.4f %.4f ;" $x1 $y1 $x2 $y2]
    }
  }

  set file [open $views/$stem.lef]
  set lines [split [read $file] "\n"]
  close $file
  set abstract {}
  set cuts 0
  foreach line $lines {
    if {[regexp {^\s*RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> x2 y2] &&
        abs($x2 - $die_x2) < 0.001 && abs($y2 - $die_y2) < 0.001} {
      lappend abstract {*}$pieces
      incr cuts
    } else {
      lappend abstract $line
    }
  }
  if {$cuts == 0} {
    utl::error FLW 980 "No outline obstruction found in $views/$stem.lef to cut the keep-out from."
  }
  set file [open $views/$stem.lef w]
  puts -nonewline $file [join $abstract "\n"]
  close $file
  utl::info FLW 981 "Keep-out cut from $cuts outline obstructions of the abstract."
}

# =============================================================================
# Parasitics
# =============================================================================

# The final report's extraction, one corner a session: max RC for slow,
# min RC for fast. ASAP7 has a single rule set, so both files carry the
# same values, as sign-off's own extraction does on this kit.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${stem}_$corner.spef
file delete $::env(DESIGN_NAME).totCap
read_spef $views/${stem}_$corner.spef

# =============================================================================
# Constraints
# =============================================================================

# write_timing_model counts a port's driving cell into every arc from that
# port (25 ps on the clock arcs), so the functional SDC is read with every
# set_driving_cell held back and the top level adds its own drivers. The
# derates are applied and also recorded, because the block is timed once
# more without them further down. Drivers and derates are both given again
# for the hand-off SDC.
set ::held_drivers {}
set ::recorded_derates {}
rename set_driving_cell dmc_set_driving_cell
rename set_timing_derate dmc_set_timing_derate
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}
proc set_timing_derate {args} {
  lappend ::recorded_derates $args
  dmc_set_timing_derate {*}$args
}
unset -nocomplain ::env(DMC_TEST_PORTS_FREE)
set ::clock_tree_built 1
read_sdc $::env(DMC_SDC_FILE)
rename set_driving_cell ""
rename dmc_set_driving_cell set_driving_cell
rename set_timing_derate ""
rename dmc_set_timing_derate set_timing_derate

set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# =============================================================================
# Timing model
# =============================================================================

# write_timing_model leaves the SDC's derates out, so this model holds the
# block's delays underated. derated_model.py moves its arcs by what the
# derates change in them, measured below.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${stem}_$corner $views/${stem}_${corner}_underated.lib

# =============================================================================
# Arcs with and without derates
# =============================================================================

# Each pass times the block as the model sees it, without drivers and with
# clocks from an ideal edge at the port. An input with a port delay gets the
# setup and hold requirement of each transition from its pin slack, which
# matches the model's arcs less a constant of the clock that drops out of the
# shift. An input without one, each reset, is timed path by path as
# write_timing_model does, with each register's clock latency, since its
# budget ignores the latency.
proc arrival_lines {pin} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set lines {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[string trim $line] ne ""} {
      lappend lines [string trim $line]
    }
  }
  return $lines
}

proc clocked_arrivals {pin} {
  set found {}
  foreach line [arrival_lines $pin] {
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge \
           rise_min rise_max fall_min fall_max]} {
      lappend found [list $clock $edge $rise_min $rise_max $fall_min $fall_max]
    } elseif {![regexp {^r \S+:\S+ f \S+:\S+$} $line]} {
      utl::error FLW 982 "Arrival line at [get_full_name $pin] not understood: $line"
    }
  }
  return $found
}

proc finite {value} {
  return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}]
}

# Timing is brought up to date before the first pin is read: OpenSTA
# crashes on a pin arrival of a stale timing graph.
proc time_pass {pass} {
  report_worst_slack -max
  report_worst_slack -min

  set unclocked {}
  foreach port [all_inputs] {
    set pin  [sta::get_port_pin $port]
    set name [get_full_name $port]
    if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set arrivals [clocked_arrivals $pin]
    if {[llength $arrivals] == 0} {
      lappend unclocked $port
      continue
    }
    if {[llength $arrivals] > 1} {
      utl::error FLW 983 "Input $name has port delays of [llength $arrivals] clock edges."
    }
    set clock [lindex $arrivals 0 0]
    foreach transition {rise fall} {
      set setup_slack [get_property $pin slack_max_$transition]
      set hold_slack  [get_property $pin slack_min_$transition]
      if {[finite $setup_slack]} {
        set ::figures($pass,setup,$name,$clock,$transition) \
          [expr {-([get_property $pin arrival_max_$transition] + $setup_slack)}]
      }
      if {[finite $hold_slack]} {
        set ::figures($pass,hold,$name,$clock,$transition) \
          [expr {[get_property $pin arrival_min_$transition] - $hold_slack}]
      }
    }
  }

  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach arrival [clocked_arrivals [sta::get_port_pin $port]] {
      lassign $arrival clock edge rise_min rise_max fall_min fall_max
      set ::figures($pass,output,$name,$clock,$edge) [list $rise_min $rise_max $fall_min $fall_max]
    }
  }

  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 5
  set clock ""
  set transition ""
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set transition ""
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set transition [expr {$from eq $to ? $from : ""}]
    } elseif {$transition ne "" && [regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> earliest latest]} {
      set ::figures($pass,clock,$clock,$transition) [list $earliest $latest]
    }
  }

  # Path ends are read before anything else is timed, which frees them
  foreach port $unclocked {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${transition}_from $port -path_delay max -group_path_count 100000 \
                     -endpoint_path_count 1] {
        set clock [sta::PathEnd_target_clk $end]
        if {$clock eq "NULL" || [string first / [get_full_name [get_property $end endpoint]]] < 0} {
          continue
        }
        set clock [get_full_name $clock]
        set value [sta::time_sta_ui [expr {[sta::PathEnd_data_arrival_time $end] \
                     - [sta::PathEnd_target_clk_delay $end] + [sta::PathEnd_margin $end]}]]
        if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
          dict set worst $clock $value
        }
      }
      dict for {clock value} $worst {
        set ::figures($pass,setup,$name,$clock,$transition) $value
      }
    }
  }
}

time_pass derated
unset_timing_derate
time_pass underated

proc figure {pass args} {
  set key [join [concat $pass $args] ,]
  return [expr {[info exists ::figures($key)] ? $::figures($key) : ""}]
}

# Spread of the clock-to-output paths without derates, as the model has
# them, for early_model.py. What the derates change in every arc goes to
# derated_model.py.
set spread [open $views/${stem}_${corner}_spread.txt w]
puts $spread "# port clock edge rise_min rise_max fall_min fall_max (ps), from report_arrival"
set derates [open $views/${stem}_${corner}_derates.txt w]
puts $derates "# input port clock transition setup_shift hold_shift"
puts $derates "# output port clock edge transition earliest latest earliest_derated latest_derated"
puts $derates "# clock clock transition earliest latest earliest_derated latest_derated"
puts $derates "# Times in ps. A shift is what the derates add to the requirement, - where there is none."
foreach key [lsort [array names ::figures underated,output,*]] {
  lassign [split $key ,] pass kind name clock edge
  set plain   [figure underated output $name $clock $edge]
  set derated [figure derated output $name $clock $edge]
  if {$derated eq ""} {
    utl::error FLW 984 "No arrival of $clock $edge at $name with derates."
  }
  puts $spread [list $name $clock $edge {*}$plain]
  foreach transition {rise fall} index {0 2} {
    puts $derates [list output $name $clock $edge $transition {*}[lrange $plain $index $index+1] \
                     {*}[lrange $derated $index $index+1]]
  }
}
close $spread

set inputs {}
foreach key [array names ::figures underated,setup,*] {
  lappend inputs [lrange [split $key ,] 2 4]
}
foreach key [array names ::figures underated,hold,*] {
  lappend inputs [lrange [split $key ,] 2 4]
}
foreach input [lsort -unique $inputs] {
  lassign $input name clock transition
  set shifts {}
  foreach kind {setup hold} {
    set plain   [figure underated $kind $name $clock $transition]
    set derated [figure derated $kind $name $clock $transition]
    if {$plain eq "" || $derated eq ""} {
      lappend shifts -
    } else {
      lappend shifts [format %.4f [expr {$derated - $plain}]]
    }
  }
  puts $derates [list input $name $clock $transition {*}$shifts]
}

foreach key [lsort [array names ::figures underated,clock,*]] {
  lassign [split $key ,] pass kind clock transition
  set derated [figure derated clock $clock $transition]
  if {$derated eq ""} {
    utl::error FLW 985 "No latency of $clock $transition with derates."
  }
  puts $derates [list clock $clock $transition {*}$::figures($key) {*}$derated]
}
close $derates
unset_clock_latency -source [all_clocks]

# =============================================================================
# Hand-off SDC
# =============================================================================

# write_sdc writes every delay as a number, and the reference pin that
# at_mean_arrival chose at SS as a pin name, so the file needs neither
# the flow nor the sign-off's procedures.
foreach arguments $::recorded_derates {
  set_timing_derate {*}$arguments
}
if {$corner eq "slow"} {
  foreach arguments $::held_drivers {
    set_driving_cell {*}$arguments
  }
  write_sdc -no_timestamp $views/$stem.sdc
}

# =============================================================================
# Notes for the integrator
# =============================================================================

if {$corner eq "slow"} {
  set cell  [[ord::get_db_block] getName]
  set notes [open $views/README w]
  puts $notes "Hand-off views of $cell, written by views.tcl from"
  puts $notes "$::env(DMC_VIEWS_RESULTS)/6_final.odb"
  puts $notes ""
  foreach {file contents} [list \
      $stem.gds       "layout; the SRAM cells are empty, because the kit has no SRAM layout" \
      $stem.lef       "abstract, occupied layers obstructed outside the keep-out" \
      $stem.v         "routed netlist without physical-only cells" \
      $stem.sdc       "functional constraints, scan_en and test_mode at 0, in ps and fF" \
      ${stem}_slow.lib  "timing model at SS (0.63 V, 100 C), from ${stem}_slow.spef" \
      ${stem}_fast.lib  "timing model at FF (0.77 V, 0 C), from ${stem}_fast.spef" \
      ${stem}_slow_early.lib "early timing model at SS, for read_liberty -min" \
      ${stem}_fast_early.lib "early timing model at FF, for read_liberty -min" \
      ${stem}_slow.spef "parasitics for SS, max RC" \
      ${stem}_fast.spef "parasitics for FF, min RC"] {
    puts $notes [format "%-24s %s" $file $contents]
  }
  puts $notes ""
  puts $notes "Each timing model holds the latest path of every clock-to-output arc. Its early"
  puts $notes "twin holds the earliest, and must be read with read_liberty -min for hold."
  puts $notes ""
  puts $notes "The timing models carry the derates that the SDC sets on the block's cells,"
  puts $notes "wires and SRAMs. A top level gives the block's instance no other derate, with"
  puts $notes "these two commands, and keeps its own derates on its cells and nets, those to"
  puts $notes "the block's pins included:"
  puts $notes "  set_timing_derate -cell_delay -cell_check -early 1.0 \[get_cells INSTANCE\]"
  puts $notes "  set_timing_derate -cell_delay -cell_check -late 1.0 \[get_cells INSTANCE\]"
  puts $notes ""
  puts $notes "The timing models have no driving cell at any port, so the top level adds its"
  puts $notes "own drivers. The SDC keeps the BUFx4_ASAP7_75t_L drivers and 4 fF loads of the"
  puts $notes "port budgets, and its port delays count from the clock arrival at the register"
  puts $notes "nearest the mean arrival at SS (-reference_pin)."
  puts $notes ""
  puts $notes "ASAP7 has one set of extraction rules, so both SPEF files carry the same values."
  puts $notes ""
  puts $notes "Estimates: the SRAMs (fakeram7_64x256, fakeram7_64x21, fakeregfile_128x64) have"
  puts $notes "typical-only timing views, which the SDC derates by 10%. Every figure that rests"
  puts $notes "on them is an estimate: any path through an SRAM in timing with the netlist and"
  puts $notes "SPEF, and the SRAM clock pins' share of the clock latency in both timing models."
  close $notes
}
