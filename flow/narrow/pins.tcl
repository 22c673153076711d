# =============================================================================
# pins.tcl : pins of the narrow outline from the base block
# =============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

set base_path $::env(DMC_BASE_ODB)
if {![file exists $base_path]} {
  utl::error FLW 1101 "Base database $base_path is missing."
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_path
set base_block [[$base_db getChip] getBlock]
set base_die   [$base_block getDieArea]

if {[$base_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
  utl::error FLW 1102 "The base database has another database unit."
}
if {[$base_die yMin] != [$die yMin] || [$base_die yMax] != [$die yMax] || [$base_die xMin] != [$die xMin]} {
  utl::error FLW 1103 "The base outline differs in height or west edge."
}

# =============================================================================
# Copy by side
# =============================================================================

# North, south and west pins keep their shapes. East pins move with the
# east edge, which keeps their order, layer, shape and height.
set shift      [expr {[$die xMax] - [$base_die xMax]}]
set east_tenth [expr {[$die xMax] - [$die dx] / 10}]
set counts     {north 0 south 0 east 0 west 0}
set in_tenth   {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set name [$bterm getName]
  set base_bterm [$base_block findBTerm $name]
  if {$base_bterm eq "NULL" || [llength [$base_bterm getBPins]] == 0} {
    utl::error FLW 1104 "Pin $name is not placed in the base."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  foreach base_bpin [$base_bterm getBPins] {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$base_bpin getBoxes] {
      set x1 [$box xMin]
      set x2 [$box xMax]
      if {$x2 == [$base_die xMax]} {
        set side east
        incr x1 $shift
        incr x2 $shift
      } elseif {$x1 == [$base_die xMin]} {
        set side west
      } elseif {[$box yMax] == [$base_die yMax]} {
        set side north
      } elseif {[$box yMin] == [$base_die yMin]} {
        set side south
      } else {
        utl::error FLW 1105 "Pin $name of the base is on no edge."
      }
      odb::dbBox_create $bpin [$box getTechLayer] $x1 [$box yMin] $x2 [$box yMax]
      if {($side eq "north" || $side eq "south") && $x2 > $east_tenth} {
        lappend in_tenth $name
      }
    }
    $bpin setPlacementStatus FIRM
  }
  dict incr counts $side
}

# North and south pins must stay clear of the east tenth of this outline.
if {[llength $in_tenth]} {
  utl::error FLW 1106 "[llength $in_tenth] north or south pins of the base reach the east tenth\
    ([ord::dbu_to_microns $east_tenth] um), first [lindex $in_tenth 0]."
}
utl::info FLW 1107 "Pins from the base: [dict get $counts north] north, [dict get $counts south] south,\
  [dict get $counts west] west, [dict get $counts east] east moved by [ord::dbu_to_microns $shift] um."

odb::dbDatabase_destroy $base_db
