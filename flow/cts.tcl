source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock.tcl]

read_db $build/3_4_detail_place.odb
foreach library $::env(SS_LIBS) {
  read_liberty $library
}
read_constraints func 1
setup_timing
file mkdir $build/reports
set_wire_rc -clock -layer M5

set db [ord::get_db]
set core [[block] getCoreArea]
set clock_net [[block] findNet clk]

# SRAM CLOCK PINS
# The seven macros are set aside here and hang on the register tree once it
# is built, each on a buffer of its own.
set sram_clock_pins {}
foreach inst [macro_instances] {
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] ne $clock_net} {
    stop "[$inst getName]/clk is not on the clock port's net"
  }
  $pin disconnect
  lappend sram_clock_pins $pin
}

# SINKS OF THE PORT
set gate_pins {}
set ungated {}
foreach iterm [clock_loads $clock_net] {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    lappend gate_pins $iterm
  } elseif {[[$inst getMaster] isSequential]} {
    lappend ungated [sink_point $iterm]
  } else {
    stop "clk drives [$inst getName], which is neither a clock gate nor a flop"
  }
}
puts "CTS [llength $gate_pins] clock gates, [llength $ungated] ungated flops, [llength $sram_clock_pins] SRAMs on clk"

proc new_clock_buffer {name master input_net x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] clkbuf_$name]
  set net [odb::dbNet_create [block] clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  return $net
}

proc move_sinks {points net} {
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# STAND-IN STAGES
# The ungated flops of each region hang on a buffer that takes the place of a
# clock gate, so that they arrive with the gated flops.
set stand_in_master BUFx4_ASAP7_75t_L
set by_region [dict create]
foreach point $ungated {
  dict lappend by_region [clock_region {*}[lrange $point 1 2]] $point
}
set stages {}
dict for {region points} $by_region {
  set net [new_clock_buffer standin_$region $stand_in_master $clock_net {*}[points_centre $points]]
  move_sinks $points $net
  lappend stages [[block] findInst clkbuf_standin_$region]
}
foreach iterm $gate_pins {
  lappend stages [$iterm getInst]
}

# LEAVES
# Each gate and stand-in drives BUFx4 leaves of at most leaf_max flops, cut
# from its flops by location, and sits at the centre of its flops. A gate
# is sized by its leaves, since every ICG size has the same clock input.
set leaf_max 12
set leaf_master BUFx4_ASAP7_75t_L
set gate_sizes {2 ICGx2 4 ICGx3 6 ICGx4 1000 ICGx5}

# A piece whose flops spread over more than leaf_span (half the perimeter
# of their box) is halved again, so that a group scattered over the core
# does not give one leaf a long wire.
set leaf_span [dbu 30.0]
proc compact_pieces {pieces} {
  set compact {}
  foreach piece $pieces {
    set xs [lmap point $piece {lindex $point 1}]
    set ys [lmap point $piece {lindex $point 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $::leaf_span && [llength $piece] > 1} {
      lappend compact {*}[compact_pieces [split_points $piece 2]]
    } else {
      lappend compact $piece
    }
  }
  return $compact
}

set leaves 0
foreach stage $stages {
  set output [expr {[is_clock_gate $stage] ? "GCLK" : "Y"}]
  set net [[$stage findITerm $output] getNet]
  set points [lmap iterm [clock_loads $net] {sink_point $iterm}]
  if {![llength $points]} {
    stop "[$stage getName] drives no flops"
  }
  set pieces [compact_pieces [split_points $points [expr {int(ceil(double([llength $points]) / $leaf_max))}]]]
  foreach piece $pieces {
    set leaf_net [new_clock_buffer leaf_$leaves $leaf_master $net {*}[points_centre $piece]]
    move_sinks $piece $leaf_net
    incr leaves
  }
  if {[is_clock_gate $stage]} {
    foreach {limit size} $gate_sizes {
      if {[llength $pieces] <= $limit} break
    }
    $stage swapMaster [$db findMaster ${size}_ASAP7_75t_L]
  }
  place_at $stage {*}[points_centre $points]
}
puts "CTS $leaves leaves below [llength $stages] gates and stand-ins"

# BLOCKED POINTS
# A tree buffer that would fall on a macro moves to the nearer side of it.
proc open_point {x y} {
  set halo [dbu 2.0]
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {$x <= [$box xMin] - $halo || $x >= [$box xMax] + $halo || $y <= [$box yMin] - $halo || $y >= [$box yMax] + $halo} continue
    set moves [list \
      [list [expr {$x - [$box xMin] + $halo}] [expr {[$box xMin] - $halo}] $y] \
      [list [expr {[$box xMax] + $halo - $x}] [expr {[$box xMax] + $halo}] $y] \
      [list [expr {$y - [$box yMin] + $halo}] $x [expr {[$box yMin] - $halo}]] \
      [list [expr {[$box yMax] + $halo - $y}] $x [expr {[$box yMax] + $halo}]]]
    set core [[block] getCoreArea]
    foreach move [lsort -integer -index 0 $moves] {
      lassign $move - new_x new_y
      if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
        return [open_point $new_x $new_y]
      }
    }
  }
  return [list $x $y]
}

# REGION TAPS
# Each region's gates and stand-ins hang on BUFx12 taps at the region's
# centre, at most tap_max loads a tap.
set tap_max 8
set tap_master BUFx12_ASAP7_75t_L
set region_loads [dict create]
foreach stage $stages {
  set pin [expr {[is_clock_gate $stage] ? "CLK" : "A"}]
  set iterm [$stage findITerm $pin]
  dict lappend region_loads [clock_region {*}[lrange [sink_point $iterm] 1 2]] [sink_point $iterm]
}

# H-TREE
# Trunk: a BUFx12 beside the clock pin and a BUFx16f at the centre of the
# core. Then three levels of buffers, alternately across and along the
# core, and the taps at the 16 region centres. The levels that drive the
# longest wires or the most taps are BUFx16f.
set tree_masters {BUFx16f BUFx12 BUFx16f}
set pin_box [[lindex [[[block] findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_net [new_clock_buffer trunk_0 BUFx12_ASAP7_75t_L $clock_net $pin_x [expr {[$core yMin] + [dbu 1.0]}]]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set root_net [new_clock_buffer trunk_1 BUFx16f_ASAP7_75t_L $trunk_net {*}[open_point $centre_x $centre_y]]

proc regions_below {x y level} {
  global core
  if {$level == 4} {
    return [list [clock_region $x $y]]
  }
  set regions {}
  foreach {child_x child_y} [children $x $y $level] {
    lappend regions {*}[regions_below $child_x $child_y [expr {$level + 1}]]
  }
  return $regions
}

proc children {x y level} {
  global core
  set dx [expr {[$core dx] / (4 << ($level / 2))}]
  set dy [expr {[$core dy] / (4 << ($level / 2))}]
  if {$level % 2 == 0} {
    return [list [expr {$x - $dx}] $y [expr {$x + $dx}] $y]
  }
  return [list $x [expr {$y - $dy}] $x [expr {$y + $dy}]]
}

set taps 0
set tree_buffers 0
proc grow {net x y level} {
  global region_loads tap_max tap_master tree_masters taps tree_buffers
  foreach {child_x child_y} [children $x $y $level] {
    set regions [regions_below $child_x $child_y [expr {$level + 1}]]
    if {![llength [lmap region $regions {expr {[dict exists $region_loads $region] ? $region : [continue]}}]]} continue
    if {$level == 3} {
      set region [lindex $regions 0]
      set loads [dict get $region_loads $region]
      set pieces [split_points $loads [expr {int(ceil(double([llength $loads]) / $tap_max))}]]
      set index 0
      foreach piece $pieces {
        set tap_net [new_clock_buffer tap_${region}_$index $tap_master $net {*}[open_point $child_x $child_y]]
        move_sinks $piece $tap_net
        incr index
        incr taps
      }
    } else {
      set child_net [new_clock_buffer h[expr {$level + 1}]_$tree_buffers [lindex $tree_masters $level]_ASAP7_75t_L $net {*}[open_point $child_x $child_y]]
      incr tree_buffers
      grow $child_net $child_x $child_y [expr {$level + 1}]
    }
  }
}
grow $root_net $centre_x $centre_y 0
puts "CTS trunk of 2, $tree_buffers H-tree buffers, $taps region taps"

legalize "the tree"
set ::clock_tree_built 1
read_constraints func 1
estimate_parasitics -placement

# ARRIVALS
proc flop_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] getName] in $::macro_masters || [is_clock_gate $inst]} continue
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time ne "INF"} {
      dict set arrivals $inst $time
    }
  }
  return $arrivals
}

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc report_arrivals {label} {
  set times [lsort -real [dict values [flop_arrivals]]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "CTS %s: %d flops, mean %.1f ps, 10th to 90th percentile %.1f to %.1f ps (%.1f), span %.1f to %.1f ps" \
    $label [llength $times] $mean [percentile $times 0.1] [percentile $times 0.9] \
    [expr {[percentile $times 0.9] - [percentile $times 0.1]}] [lindex $times 0] [lindex $times end]]
  return $mean
}
set mean [report_arrivals "built"]

# BALANCE BY SIZE
# Gates, stand-ins and leaves whose flops arrive more than balance_limit
# from the mean step one size up or down. A gate or stand-in is judged by
# all its flops, and a leaf by its own flops against its gate's, or against
# the mean once its gate has no size left in that direction.
# Any of them, or a tap, whose loads read a slew over slew_limit at SS
# steps up first, since the clock pins must stay under 60 ps at TT. Below
# BUFx2 a stand-in steps to HB delay cells, for small groups that a BUFx2
# still clocks early. A leaf never does, because an HB cell that drives a
# dozen flops passes the slew limit on placement estimates and breaks it
# once routed.
set balance_limit 8.0
set slew_limit 45.0
set ladders {
  {HB3xp67 HB2xp67 HB1xp67 BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
  {BUFx10 BUFx12 BUFx16f BUFx24}
}

proc output_slew {inst} {
  set output [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]]
  set worst 0.0
  foreach iterm [clock_loads [$output getNet]] {
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc size_step {inst direction} {
  regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {} size
  foreach ladder $::ladders {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      set ladder [lsearch -all -inline -not -glob $ladder HB*]
    }
    set index [lsearch -exact $ladder $size]
    if {$index < 0} continue
    set next [expr {$index + $direction}]
    if {$next < 0 || $next >= [llength $ladder]} {
      return ""
    }
    return [lindex $ladder $next]_ASAP7_75t_L
  }
  return ""
}

proc driver_of {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return "NULL"
}

for {set round 1} {$round <= 4} {incr round} {
  set arrivals [flop_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set leaf_offsets [dict create]
  set stage_offsets [dict create]
  dict for {inst time} $arrivals {
    set leaf [driver_of [$inst findITerm CLK]]
    if {![string match clkbuf_leaf_* [$leaf getName]]} continue
    dict lappend leaf_offsets $leaf [expr {$time - $mean}]
    dict lappend stage_offsets [driver_of [$leaf findITerm A]] [expr {$time - $mean}]
  }
  set swaps {}
  foreach inst [[block] getInsts] {
    if {[string match clkbuf_tap_* [$inst getName]] && [output_slew $inst] > $slew_limit} {
      lappend swaps $inst 1
    }
  }
  dict for {stage offsets} $stage_offsets {
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    dict set stage_offsets $stage $offset
    if {[output_slew $stage] > $slew_limit} {
      lappend swaps $stage 1
    } elseif {abs($offset) > $balance_limit} {
      lappend swaps $stage [expr {$offset > 0 ? 1 : -1}]
    }
  }
  dict for {leaf offsets} $leaf_offsets {
    set stage [driver_of [$leaf findITerm A]]
    set stage_offset [dict get $stage_offsets $stage]
    if {[size_step $stage [expr {$stage_offset > 0 ? 1 : -1}]] eq ""} {
      set stage_offset 0.0
    }
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets] - $stage_offset}]
    if {[output_slew $leaf] > $slew_limit} {
      lappend swaps $leaf 1
    } elseif {abs($offset) > $balance_limit} {
      lappend swaps $leaf [expr {$offset > 0 ? 1 : -1}]
    }
  }
  set count 0
  foreach {inst direction} $swaps {
    set master [size_step $inst $direction]
    if {$master ne ""} {
      $inst swapMaster [$db findMaster $master]
      incr count
    }
  }
  puts "CTS balance round $round: [llength $swaps] cells off by more than $balance_limit ps, $count resized"
  if {!$count} break
  estimate_parasitics -placement
  report_arrivals "balance round $round"
}
legalize "the balanced tree"
estimate_parasitics -placement
set mean [report_arrivals "balanced"]

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a BUFx12 beside its clock pin, hung on a tap or stand-in
# net, and so never on the long wires of the H-tree, whose arrival plus the
# buffer and its wire lands the SRAM nearest its interval ahead of the mean
# arrival at the flops, and never more than 5 ps further ahead. The buffer
# takes about 50 ps at SS and its wire 0.25 ps/um. An interval that the
# taps cannot give is met as far as they allow.
set sram_intervals {
  u_evict_staging.u_bank0.u_macro 63
  u_evict_staging.u_bank1.u_macro 75
  u_evict_staging.u_bank2.u_macro 90
  u_fill_staging.g_macro\[0\].u_sram.u_macro 42
  u_fill_staging.g_macro\[1\].u_sram.u_macro 0
  u_meta_cache.u_code_ram.u_macro 94
  u_meta_cache.u_tag_ram.u_macro 94
}
set candidates {}
foreach net [[block] getNets] {
  if {![string match clknet_tap_* [$net getName]] && ![string match clknet_standin_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set time [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    lassign [$driver getLocation] x y
    lappend candidates [list $net $time $x $y]
  }
}

# The first choice assumes 40 ps for the buffer. A second choice uses the
# buffer's delay as placed, for each SRAM that lands more than 5 ps off.
proc sram_source {pin target delay {choices {1 2}}} {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach candidate $::candidates {
    lassign $candidate net time x y
    set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    foreach stages $choices {
      set arrival [expr {$time + $delay + 40.0 * ($stages - 1) + 0.25 * $distance}]
      set cost [expr {abs($arrival - $target) + 0.2 * $distance + ($arrival < $target - 5.0 ? 1000.0 : 0.0)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $net $time $stages]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Where the tree has no net at the right time, a BUFx4 beside the SRAM's
# buffer adds a stage.
set index 0
set sram_buffers {}
foreach pin $sram_clock_pins {
  set macro [string map {\\ {}} [[$pin getInst] getName]]
  if {![dict exists $sram_intervals $macro]} {
    stop "no clock interval for $macro"
  }
  set target [expr {$mean - [dict get $sram_intervals $macro]}]
  lassign [sram_source $pin $target 50.0] net time stages
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [[$pin getInst] getBBox]
  set master [$db findMaster BUFx12_ASAP7_75t_L]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - [dbu 2.5] - [$master getWidth] / 2}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + [dbu 2.5] + [$master getWidth] / 2}]
  }
  if {$stages == 2} {
    set net [new_clock_buffer sram_feed_$index BUFx4_ASAP7_75t_L $net $buffer_x [expr {$pin_y + [dbu 1.0]}]]
  }
  set sram_net [new_clock_buffer sram_$index BUFx12_ASAP7_75t_L $net $buffer_x $pin_y]
  $pin connect $sram_net
  lappend sram_buffers [list $pin [[block] findInst clkbuf_sram_$index] $target $macro $stages]
  incr index
}
estimate_parasitics -placement
foreach item $sram_buffers {
  lassign $item pin buffer target macro
  set clock_pin [get_pins "[[$pin getInst] getName]/clk"]
  set arrival [get_property $clock_pin arrival_max_rise]
  set source [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
  if {abs($arrival - $target) > 5.0} {
    set feed [[block] findInst clkbuf_sram_feed_[string range [$buffer getName] 12 end]]
    set first [expr {$feed eq "NULL" ? $buffer : $feed}]
    set source [get_property [get_pins [$first getName]/A] arrival_max_rise]
    set stage_delay [expr {($arrival - $source) / ($feed eq "NULL" ? 1 : 2)}]
    lassign [sram_source $pin $target $stage_delay [expr {$feed eq "NULL" ? 1 : 2}]] net
    set input [$first findITerm A]
    $input disconnect
    $input connect $net
  }
}

# The last few ps come from the buffer's size, one step at a time.
set sram_sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  foreach item $sram_buffers {
    lassign $item pin buffer target macro
    set offset [expr {[get_property [get_pins "[[$pin getInst] getName]/clk"] arrival_max_rise] - $target}]
    if {abs($offset) <= 4.0} continue
    regsub {_ASAP7_75t_L$} [[$buffer getMaster] getName] {} size
    set index [expr {[lsearch -exact $sram_sizes $size] + ($offset > 0 ? 1 : -1)}]
    if {$index >= 0 && $index < [llength $sram_sizes]} {
      $buffer swapMaster [$db findMaster [lindex $sram_sizes $index]_ASAP7_75t_L]
    }
  }
}

estimate_parasitics -placement
foreach item $sram_buffers {
  lassign $item pin buffer target macro
  set arrival [get_property [get_pins "[[$pin getInst] getName]/clk"] arrival_max_rise]
  set source [[[$buffer findITerm A] getNet] getName]
  puts [format "CTS %s/clk on %s %s from %s, %.1f ps ahead of the mean, %.0f ps wanted" $macro [$buffer getName] \
    [[$buffer getMaster] getName] $source [expr {$mean - $arrival}] [dict get $sram_intervals $macro]]
}

global_connect
legalize "the SRAM clock buffers"
estimate_parasitics -placement
report_arrivals "with the SRAMs"

# REPORTS
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators

write_stage 4_1_cts
