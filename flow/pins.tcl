source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] crossings.tcl]

load_stage 2_2_macros

set die [[block] getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set tech [[ord::get_db] getTech]

# FREE EDGE SPANS
# An edge is free where no macro stands against it. Pins keep 1 um from the
# ends of each span and from the corners.
set halo 2.0
set clearance 1.0

proc subtract_interval {spans low high} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$high <= $a || $low >= $b} {
      lappend result $span
      continue
    }
    if {$low > $a} {
      lappend result [list $a $low]
    }
    if {$high < $b} {
      lappend result [list $high $b]
    }
  }
  return $result
}

proc free_spans {edge} {
  global core_x0 core_y0 core_x1 core_y1 die_x1 die_y1 halo clearance
  if {$edge in {west east}} {
    set spans [list [list $core_y0 $core_y1]]
  } else {
    set spans [list [list $core_x0 $core_x1]]
  }
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    switch $edge {
      west  { set against [expr {$x0 - $core_x0 < $halo}]; set low $y0; set high $y1 }
      east  { set against [expr {$core_x1 - $x1 < $halo}]; set low $y0; set high $y1 }
      south { set against [expr {$y0 - $core_y0 < $halo}]; set low $x0; set high $x1 }
      north { set against [expr {$core_y1 - $y1 < $halo}]; set low $x0; set high $x1 }
    }
    if {$against} {
      set spans [subtract_interval $spans [expr {$low - $halo}] [expr {$high + $halo}]]
    }
  }
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$b - $a > 2 * $clearance} {
      lappend result [list [expr {$a + $clearance}] [expr {$b - $clearance}]]
    }
  }
  return $result
}

proc widest {spans} {
  set best {}
  foreach span $spans {
    if {$best eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $span
    }
  }
  return $best
}

# PORT QUERIES
# Ports are found by prefix and ordered by group, then by name and bit.
proc bit_of {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

proc ports_in_order {groups} {
  set keyed {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set index 0
    foreach group $groups {
      if {[string match $group $name]} {
        lassign [bit_of $name] base bit
        lappend keyed [list $index $base $bit $name]
        break
      }
      incr index
    }
  }
  # lsort is stable, so sorting by bit, then name, then group gives group-major order.
  set names {}
  foreach item [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 -integer $keyed]]] {
    lappend names [lindex $item 3]
  }
  return $names
}

# TRACK POSITIONS
proc tracks_of {layer_name direction} {
  global tech
  set grid [[block] findTrackGrid [$tech findLayer $layer_name]]
  if {$direction eq "x"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# Pins go at even spacing along the span, alternating between the two layers,
# each on the nearest free track of its own layer.
proc pin_slots {count low high layers direction} {
  set slots {}
  set taken [dict create]
  set step [expr {($high - $low) / double($count)}]
  foreach layer $layers {
    set grids($layer) [tracks_of $layer $direction]
  }
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set want [dbu [expr {$low + ($i + 0.5) * $step}]]
    set best ""
    foreach position $grids($layer) {
      if {[dict exists $taken $layer,$position]} continue
      if {$position < [dbu $low] || $position > [dbu $high]} continue
      if {$best eq "" || abs($position - $want) < abs($best - $want)} {
        set best $position
      }
      if {$position > $want && $best ne ""} break
    }
    if {$best eq ""} {
      stop "no free $layer track for pin $i of $count between $low and $high"
    }
    dict set taken $layer,$best 1
    lappend slots [list $layer [microns $best]]
  }
  return $slots
}

set pin_length 0.2
proc put_pin {name edge layer position} {
  global die_x1 die_y1 pin_length tech
  set width [microns [[$tech findLayer $layer] getWidth]]
  switch $edge {
    west  { set location [list [expr {$pin_length / 2}] $position]; set size [list $pin_length $width] }
    east  { set location [list [expr {$die_x1 - $pin_length / 2}] $position]; set size [list $pin_length $width] }
    south { set location [list $position [expr {$pin_length / 2}]]; set size [list $width $pin_length] }
    north { set location [list $position [expr {$die_y1 - $pin_length / 2}]]; set size [list $width $pin_length] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

proc place_along {names edge layers low high} {
  set direction [expr {$edge in {west east} ? "y" : "x"}]
  set slots [pin_slots [llength $names] $low $high $layers $direction]
  foreach name $names slot $slots {
    put_pin $name $edge {*}$slot
  }
  puts [format "PINS %-5s %4d pins from %.2f to %.2f um on %s" $edge [llength $names] $low $high [join $layers {, }]]
}

# WEST: DEPTH CACHE
# From north to south: eviction beside the intake, fill requests, status and
# fill data above the first fill staging macro.
set west [widest [free_spans west]]
set west_names [ports_in_order {dc_evict_* dc_fill_req_* dc_idle dc_fill_*}]
place_along [lreverse $west_names] west {M4 M6} {*}$west

# EAST: MEMORY CROSSBAR
# From north to south: metadata beside the metadata cache, sector writes,
# read requests and read returns for the fill path.
set east [widest [free_spans east]]
set east_names [ports_in_order {mx_meta_* mx_write_* mx_read_* mx_return_*}]
place_along [lreverse $east_names] east {M4 M6} {*}$east

# PASS-THROUGH
# pt_in and pt_out bits stand at the same x on the south and north edges,
# over the part of the width that no macro covers on either edge.
set shared {}
foreach south_span [free_spans south] {
  foreach north_span [free_spans north] {
    set low [expr {max([lindex $south_span 0], [lindex $north_span 0])}]
    set high [expr {min([lindex $south_span 1], [lindex $north_span 1])}]
    if {$high > $low} {
      lappend shared [list $low $high]
    }
  }
}
set middle [expr {$die_x1 / 2}]
set clock_gap 1.0
set through [widest [subtract_interval $shared [expr {$middle - $clock_gap}] [expr {$middle + $clock_gap}]]]
set in_names [ports_in_order {pt_in_valid pt_in_data*}]
set out_names [ports_in_order {pt_out_valid pt_out_data*}]
if {[llength $in_names] != [llength $out_names]} {
  stop "pt_in and pt_out differ in width"
}
set slots [pin_slots [llength $in_names] {*}$through {M5 M7} x]
foreach in_name $in_names out_name $out_names slot $slots {
  put_pin $in_name south {*}$slot
  put_pin $out_name north {*}$slot
}
puts [format "PINS pass-through %d pins on south and north from %.2f to %.2f um on M5, M7" [llength $in_names] {*}$through]

# SOUTH: CLOCK, RESET AND SCAN
# The clock enters at the middle of the south edge, with the reset and
# scan_en beside it, since the reset reaches outputs on both the west and the
# east edge. Each chain's input stands beside its output. The western chains'
# pins go just west of the pass-through pins and the eastern chains' pins just
# east of them, so that every chain ends near its scan_out pin.
put_pin clk south M5 [lindex [pin_slots 1 [expr {$middle - 0.1}] [expr {$middle + 0.1}] {M5} x] 0 1]
set south_rest [subtract_interval [free_spans south] [expr {[lindex $through 0] - $clearance}] [expr {[lindex $through 1] + $clearance}]]
set south_rest [subtract_interval $south_rest [expr {$middle - $clock_gap}] [expr {$middle + $clock_gap}]]
set scan_west {}
set scan_east {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 8} {
    lappend scan_west "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend scan_east "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
lappend scan_west scan_en rst_n
set west_span {}
set east_span {}
foreach span $south_rest {
  lassign $span low high
  if {$high - $low < 10.0} continue
  if {$high <= [lindex $through 0]} {
    set west_span $span
  } elseif {$low >= [lindex $through 1] && $east_span eq ""} {
    set east_span $span
  }
}
if {$west_span ne "" && $east_span ne ""} {
  place_along $scan_west south {M5 M7} {*}$west_span
  place_along $scan_east south {M5 M7} {*}$east_span
} else {
  place_along [concat $scan_west $scan_east] south {M5 M7} {*}[widest $south_rest]
}

# COMPLETENESS
set unplaced {}
foreach bterm [[block] getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  stop "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}

write_stage 2_3_pins

# CROSSING ESTIMATE
# A quick initial placement (no spreading) gives the logic a position from its
# connections, from which the wires that must cross each macro are counted.
# The database above is written before this placement.
global_placement -skip_nesterov_place
report_crossings estimate 0.6
