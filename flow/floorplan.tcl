source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries
read_verilog $build/1_synth.v
link_design dtc
read_constraints func
check_constraints

# AREA FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  if {[is_flop_to_swap $inst]} {
    incr flops
  }
}

# CORE SIZE
# The outline was sized at RTL freeze for 52% utilization after scan and
# taps, as a 3:2 rectangle with the long edges north and south, and is fixed
# from then on. Every swapped flop grows by 0.073 um2 (DFFHQNx1 to SDFHx1).
set core_width 248.832
set core_height 166.320
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization 0.52
set scan_growth 0.0729
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set tap_distance 25.0

# Endcaps at both ends of every row segment, one tap every two distances in
# a row, and the extra segments beside the macros.
set rows [expr {int($core_height / $row_height)}]
set taps [expr {$rows * (2 + int($core_width / (2 * $tap_distance)) + 2)}]
set needed [expr {$cell_area + $scan_growth * $flops + $tap_area * $taps + $macro_area}]

puts [format "FLOORPLAN cells %d, cell area %.1f um2, flops to swap %d, macros %.1f um2" $cells $cell_area $flops $macro_area]
puts [format "FLOORPLAN estimated taps %d (%.1f um2), needed %.1f um2, %.1f%% of the core" $taps [expr {$taps * $tap_area}] $needed [expr {100 * $needed / ($core_width * $core_height)}]]
puts [format "FLOORPLAN core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set planned [open $build/floorplan_plan.txt w]
puts $planned [format "cells %d\ncell_area_um2 %.3f\nflops_to_swap %d\nmacro_area_um2 %.3f\ncore_width_um %.3f\ncore_height_um %.3f\ndie_width_um %.3f\ndie_height_um %.3f\nutilization_target %.2f" \
  $cells $cell_area $flops $macro_area $core_width $core_height $die_width $die_height $utilization]
close $planned

write_stage 2_1_floorplan
