# =============================================================================
# grid_check.tcl : supply connectivity after the grid
# =============================================================================

set block [ord::get_db_block]

# Standard cells are not placed yet, so only fixed instances are checked.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net_name.rpt
}

# Every supply pin of every instance is on a supply net, and every macro
# supply pin touches a via of the grid.
set unconnected 0
set unreached 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      utl::warn FLW 920 "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net."
      continue
    }
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set reached 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set box $wire
        foreach geometry [$iterm getGeometries] {
          set pin_box [lindex $geometry 1]
          if {[$box xMin] < [$pin_box xMax] && [$box xMax] > [$pin_box xMin] &&
              [$box yMin] < [$pin_box yMax] && [$box yMax] > [$pin_box yMin]} {
            set reached 1
            break
          }
        }
        if {$reached} break
      }
      if {$reached} break
    }
    if {!$reached} {
      incr unreached
      utl::warn FLW 921 "[$inst getName]/[[$iterm getMTerm] getName] has no via to the grid."
    }
  }
}
if {$unconnected || $unreached} {
  utl::error FLW 922 "$unconnected supply pins on no supply net, $unreached macro supply pins not reached."
}
utl::info FLW 923 "Every supply pin is connected, and every macro supply pin reaches the grid."
