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

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival at the registers, so the
# SDC is read again now that the clock is propagated.
set ::clock_tree_built 1
read_constraints func 1
estimate_parasitics -placement

# CLOCK GATE ENABLES
# A clock gate sits near the top of the tree and is clocked about 180 ps
# before the flops that launch its enable. With the first tree of run 06 the
# long enable cones of 69 gates missed setup at SS, and repair stalled at
# -93 ps on one of them. Each gate whose enable misses gets BUFx4 stages at
# its clock input, one for every 25 ps of the miss and at most four, which
# delays its flops by the same amount.
proc insert_delay_chain {gate count} {
  global added
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set clock_pin [$gate findITerm CLK]
  set feed [$clock_pin getNet]
  $clock_pin disconnect
  lassign [$gate getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create [block] $master clkbuf_gate_$added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [block] clknet_gate_$added]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
    incr added
  }
  $clock_pin connect $feed
}

set_case_analysis 0 [get_ports scan_en]
set late_gates {}
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {$slack < 0} {
    lappend late_gates [list $inst [expr {min(4, int(ceil(-$slack / 25.0)))}]]
  }
}
unset_case_analysis [get_ports scan_en]
set added 0
foreach item $late_gates {
  insert_delay_chain {*}$item
}
puts "CTS $added delay buffers at the clock inputs of [llength $late_gates] gates with late enables"
estimate_parasitics -placement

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
