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
# held calls are made again for the hand-off SDC.
set ::held_drivers {}
rename set_driving_cell dmc_set_driving_cell
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}
unset -nocomplain ::env(DMC_TEST_PORTS_FREE)
set ::clock_tree_built 1
read_sdc $::env(DMC_SDC_FILE)
rename set_driving_cell ""
rename dmc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# =============================================================================
# Timing model
# =============================================================================

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${stem}_$corner $views/${stem}_$corner.lib
unset_clock_latency -source [all_clocks]

# =============================================================================
# Hand-off SDC
# =============================================================================

# write_sdc writes every delay as a number, and the reference pin that
# at_mean_arrival chose at SS as a pin name, so the file needs neither
# the flow nor the sign-off's procedures.
if {$corner eq "slow"} {
  foreach arguments $::held_drivers {
    set_driving_cell {*}$arguments
  }
  write_sdc -no_timestamp $views/$stem.sdc
}

# =============================================================================
# Spread of the clock-to-output paths
# =============================================================================

# write_timing_model keeps one delay for each clock-to-output arc, that of
# the latest path, and a top level would take it for hold too. The earliest
# and latest arrival at every output, without derates as the model has
# them, give early_model.py the early model that a top level reads with
# read_liberty -min. The derates go only after the SDC is written.
unset_timing_derate
set spread [open $views/${stem}_${corner}_spread.txt w]
puts $spread "# port clock edge rise_min rise_max fall_min fall_max (ps), from report_arrival"
foreach port [all_outputs] {
  set name [get_full_name $port]
  sta::redirect_string_begin
  report_arrival -digits 4 [sta::get_port_pin $port]
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge \
            rise_min rise_max fall_min fall_max]} {
      utl::error FLW 982 "Arrival line at $name not understood: $line"
    }
    puts $spread [list $name $clock $edge $rise_min $rise_max $fall_min $fall_max]
  }
}
close $spread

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
