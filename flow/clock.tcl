# CLOCK REGIONS
# The tree ends in 16 region taps on a 4 x 4 grid over the core.
set clock_columns 4
set clock_rows 4

proc clock_region {x y} {
  global clock_columns clock_rows
  set core [[block] getCoreArea]
  set column [expr {int($clock_columns * double($x - [$core xMin]) / [$core dx])}]
  set row [expr {int($clock_rows * double($y - [$core yMin]) / [$core dy])}]
  set column [expr {min($clock_columns - 1, max(0, $column))}]
  set row [expr {min($clock_rows - 1, max(0, $row))}]
  return [expr {$row * $clock_columns + $column}]
}

proc region_centre {region} {
  global clock_columns clock_rows
  set core [[block] getCoreArea]
  set column [expr {$region % $clock_columns}]
  set row [expr {$region / $clock_columns}]
  return [list [expr {[$core xMin] + round((2 * $column + 1) * [$core dx] / (2.0 * $clock_columns))}] \
               [expr {[$core yMin] + round((2 * $row + 1) * [$core dy] / (2.0 * $clock_rows))}]]
}

# SINKS AS POINTS
# A point is {iterm x y}, the centre of the pin's instance.
proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc points_centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Cuts the points into the given number of pieces of nearly equal count,
# halving along the longer side each time.
proc split_points {points pieces} {
  if {$pieces <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set left [expr {$pieces / 2}]
  set cut [expr {round(double([llength $sorted]) * $left / $pieces)}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $left] \
                 [split_points [lrange $sorted $cut end] [expr {$pieces - $left}]]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# FLOPS AND PORT REGISTERS
# A flop, as the mean arrival counts it: not a macro and not a clock gate.
proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[[$inst getMaster] isSequential] && $master ni $::macro_masters && ![string match ICG* $master]}]
}

proc port_edge {bterm} {
  set die [[block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distances [list \
    [expr {[$box xMin] - [$die xMin]}] west [expr {[$die xMax] - [$box xMax]}] east \
    [expr {[$box yMin] - [$die yMin]}] south [expr {[$die yMax] - [$box yMax]}] north]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}

# Registers on port paths, each with the edges of the ports that reach it
# or that it reaches: a dict of instance to edges. rst_n reaches only the
# synchronizer's clear pins, under a maximum delay, and sign-off leaves the
# ends of such paths out.
proc port_registers {} {
  set registers [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk rst_n}} continue
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -flat -endpoints_only]
    } else {
      set pins [get_fanin -to $port -flat -startpoints_only]
    }
    set edge [port_edge [[block] findBTerm $name]]
    foreach pin $pins {
      if {[string first / [get_full_name $pin]] < 0} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {![is_flop $inst]} continue
      if {![dict exists $registers $inst] || $edge ni [dict get $registers $inst]} {
        dict lappend registers $inst $edge
      }
    }
  }
  return $registers
}
