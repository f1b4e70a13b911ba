# WIRES OVER MACROS
# Over a macro M1 to M4 are blocked and M6 is the only east-west signal layer.
# A net must cross a macro when it has pins both west and east of it whose
# heights both lie within the macro's height, since no L-shaped route can then
# go around. Each such net is counted once per macro, against the M6 tracks
# over the macro.
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
    } else {
      set box [$inst getBBox]
    }
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] == 0 && [$box xMax] == 0 && [$box yMin] == 0 && [$box yMax] == 0} continue
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return $points
}

proc macro_crossings {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M6]
  set pitch [$layer getPitch]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set counts [dict create]
  foreach inst $macros {
    dict set counts [$inst getName] 0
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set points [net_points $net]
    if {[llength $points] < 4} continue
    foreach inst $macros {
      set box [$inst getBBox]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set west 0
      set east 0
      foreach {x y} $points {
        if {$y < $y0 || $y > $y1} continue
        if {$x <= $x0} {
          set west 1
        } elseif {$x >= $x1} {
          set east 1
        }
      }
      if {$west && $east} {
        dict incr counts [$inst getName]
      }
    }
  }
  set result {}
  foreach inst $macros {
    set box [$inst getBBox]
    set tracks [expr {([$box yMax] - [$box yMin]) / $pitch}]
    lappend result [list [$inst getName] [[$inst getMaster] getName] [dict get $counts [$inst getName]] $tracks]
  }
  return $result
}

proc report_crossings {label limit} {
  set over 0
  foreach row [macro_crossings] {
    lassign $row name master count tracks
    set share [expr {100.0 * $count / $tracks}]
    set verdict [expr {$share <= 100.0 * $limit ? "ok" : "OVER"}]
    if {$verdict eq "OVER"} {
      incr over
    }
    puts [format "CROSSING %-10s %-36s %-16s %5d wires over %5d M6 tracks (%5.1f%%, limit %.0f%%) %s" \
      $label $name $master $count $tracks $share [expr {100.0 * $limit}] $verdict]
  }
  return $over
}
