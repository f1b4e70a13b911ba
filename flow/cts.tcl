source [file join [file dirname [info script]] common.tcl]

read_db $build/3_4_detail_place.odb
foreach library $::env(SS_LIBS) {
  read_liberty $library
}
read_constraints func 1
setup_timing
set_dont_use *_ASAP7_75t_SL
file mkdir $build/reports

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and above. M5 is a fair middle of those layers.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the seven macros on a tree of their own and
# clock them far ahead of the flops. Their clock pins leave the clock net
# here and join a leaf of the register tree once it is built.
set clock_net [[block] findNet clk]
set sram_clock_pins {}
foreach inst [macro_instances] {
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    stop "[$inst getName] has no connected clk pin"
  }
  if {[[$pin getNet] getName] ne "clk"} {
    stop "[$inst getName]/clk is on [[$pin getNet] getName], not on the clock port's net"
  }
  $pin disconnect
  lappend sram_clock_pins $pin
}
puts "CTS [llength $sram_clock_pins] SRAM clock pins set aside"

# TREE
# BUFx12 drives the root and BUFx4 the leaves, both LVT like the flops. In
# run 05 the tree builder took BUFx12 for every leaf (3,009 of them), added
# dummy loads for balance, and 661 delay buffers were then chained above the
# clock gates, all of which toggle at idle. With BUFx4 leaves, no dummy loads
# and no chains, about 700 fewer cells toggle above the gates, their power at
# placement fell by 44%, and the flops' arrivals at SS spread 49 ps from the
# 10th to the 90th percentile.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival at the registers, so the
# SDC is read again now that the clock is propagated.
set ::clock_tree_built 1
read_constraints func 1
estimate_parasitics -placement

# WIDE LEAVES
# On a gated net of under about 100 flops the tree builder clusters no
# sinks, and its last buffers drove flops up to 150 um apart. Routed, such
# leaves gave 46 clock pins of run 06 a slew of 56 to 134 ps at TT, against
# the 60 ps limit; placement's estimates with M5 wires read the same leaves
# at 65 to 111 ps at TT. A buffer whose flops or gates read over 40 ps here,
# at SS, is copied: the copy takes the half of the loads, cut along the
# longer side, that lies further from the buffer, and sits halfway from the
# buffer to their middle. It hangs on the same net, so the depth of the tree
# is kept. A buffer left with one such load moves halfway to it. When the
# buffer itself moved to the middle of its half, the long wire from its
# parent put a leaf of the first trial 72 ps after the mean arrival; with a
# limit of 50 ps and the lower half always kept, one leaf kept a single flop
# 86 um away and read 90 ps at TT on global-route estimates.
proc wide_leaves {limit} {
  set wide {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      lappend loads $iterm
      if {[string match BUF* [[$inst getMaster] getName]]} continue
      set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [llength $loads] && $worst > $limit} {
      lappend wide [list $driver $loads]
    }
  }
  return $wide
}

proc load_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $xs $ys]
}

proc compare_along {axis a b} {
  set box_a [[$a getInst] getBBox]
  set box_b [[$b getInst] getBBox]
  return [expr {[$box_a ${axis}Min] + [$box_a ${axis}Max] - [$box_b ${axis}Min] - [$box_b ${axis}Max]}]
}

proc move_halfway {inst x y} {
  set master [$inst getMaster]
  lassign [$inst getLocation] inst_x inst_y
  $inst setLocation [expr {($inst_x + $x - [$master getWidth] / 2) / 2}] [expr {($inst_y + $y - [$master getHeight] / 2) / 2}]
  $inst setPlacementStatus PLACED
}

proc split_leaf {driver loads index} {
  lassign [$driver getLocation] driver_x driver_y
  if {[llength $loads] == 1} {
    lassign [load_centre $loads] x y
    move_halfway $driver $x $y
    return 0
  }
  lassign [load_centre $loads] x y xs ys
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? "x" : "y"}]
  set sorted [lsort -command [list compare_along $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  set lower [lrange $sorted 0 [expr {$half - 1}]]
  set upper [lrange $sorted $half end]
  lassign [load_centre $lower] lower_x lower_y
  lassign [load_centre $upper] upper_x upper_y
  set lower_distance [expr {abs($lower_x - $driver_x) + abs($lower_y - $driver_y)}]
  set upper_distance [expr {abs($upper_x - $driver_x) + abs($upper_y - $driver_y)}]
  if {$lower_distance <= $upper_distance} {
    lassign [list $upper $upper_x $upper_y] far x y
  } else {
    lassign [list $lower $lower_x $lower_y] far x y
  }
  set copy [odb::dbInst_create [block] [$driver getMaster] clkbuf_split_$index]
  set net [odb::dbNet_create [block] clknet_split_$index]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation $driver_x $driver_y
  move_halfway $copy $x $y
  return 1
}

set copies 0
set moves 0
for {set round 1} {$round <= 4} {incr round} {
  set wide [wide_leaves 40.0]
  if {![llength $wide]} break
  foreach item $wide {
    if {[split_leaf {*}$item $copies]} {
      incr copies
    } else {
      incr moves
    }
  }
  estimate_parasitics -placement
}
puts "CTS $copies wide leaves split and $moves buffers moved in [expr {$round - 1}] rounds, [llength [wide_leaves 40.0]] left over 40 ps"

# UNGATED TREE
# The nets that the tree grew from clk through buffers alone, without a
# clock gate.
set ungated {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
}

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin loads 25 fF, too much for a leaf of the register tree,
# so each SRAM gets a BUFx12 of its own beside its pin. The buffer hangs on
# the ungated net whose arrival, plus the buffer and the wire to it, lands
# the SRAM 25 ps ahead of the mean arrival at the flops. An early SRAM clock
# eases the 50 ps hold of its inputs and the setup of its read data. The
# buffer and its wire took 60 ps plus 0.25 ps/um at SS on this floorplan.
set flop_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $macro_masters} continue
  set time [get_property $pin arrival_max_rise]
  if {$time ne "" && $time ne "INF"} {
    lappend flop_arrivals $time
  }
}
set target [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "CTS mean clock arrival at %d flops %.1f ps" [llength $flop_arrivals] $target]

set candidates {}
foreach net $ungated {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set time [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    lassign [$driver getLocation] x y
    lappend candidates [list $net $time $x $y]
  }
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach pin $sram_clock_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net time x y
    set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs($time + 60.0 + 0.25 * $distance - ($target - 25.0)) + 0.1 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  lassign $best net time x y
  set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  set buffer [odb::dbInst_create [block] $buffer_master clkbuf_sram_$index]
  set macro_box [[$pin getInst] getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - [dbu 2.5] - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + [dbu 2.5]}]
  }
  $buffer setLocation $buffer_x [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create [block] clknet_sram_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  puts [format "CTS %s/clk on clkbuf_sram_%d from %s (%.1f ps, %.1f um)" [[$pin getInst] getName] $index [$net getName] $time $distance]
  incr index
}

global_connect

# LEGALIZATION
legalize "the tree"

# REPORTS
estimate_parasitics -placement
report_cts -out_file $build/reports/4_1_cts.txt
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 4_1_cts
