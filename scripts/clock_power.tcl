source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] extracted.tcl]

# LIBRARIES AND DESIGN
# The libraries, SDC, parasitics and activity are read as scripts/power.tcl
# reads them, so that the total is the one that make check-power reports.
foreach name {CHECK_DB CHECK_SPEF CHECK_VCD} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name does not name a file"
  }
}
foreach group {AO_LVT_TT_nldm_211120.lib.gz INVBUF_LVT_TT_nldm_220122.lib.gz OA_LVT_TT_nldm_211120.lib.gz
               SEQ_LVT_TT_nldm_220123.lib SIMPLE_LVT_TT_nldm_211120.lib.gz AO_SLVT_TT_nldm_211120.lib.gz
               INVBUF_SLVT_TT_nldm_220122.lib.gz OA_SLVT_TT_nldm_211120.lib.gz SEQ_SLVT_TT_nldm_220123.lib
               SIMPLE_SLVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints func

# CLOCK NETWORK
# The walk goes from the clk port through buffers, inverters and delay cells,
# and from the CLK pin of each clock gate on from its GCLK.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]
}
if {[get_ports -quiet clk] eq ""} {
  stop "the design has no clk port"
}
set clock_cells [dict create]
set sinks [dict create]
set drives [dict create]
set net_cells [dict create]
set pending [list [list [get_nets clk] 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net gated
  set pending [lrange $pending 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[dict exists $register_clock_pins $name]} {
      dict set sinks $name $gated
      dict set drives [get_full_name $net] [expr {$master in $macro_masters ? "sram" : "flop"}] 1
      continue
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind buffer
      set output [get_pins -of_objects $cell -filter "direction == output"]
    } elseif {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
      set kind gate
      set output [get_pins [get_full_name $cell]/GCLK]
    } else {
      stop "clock net [get_full_name $net] drives $name of $master, which is no register, buffer or clock gate"
    }
    dict set drives [get_full_name $net] $kind 1
    set cell_name [get_full_name $cell]
    if {[dict exists $clock_cells $cell_name]} {
      stop "$cell_name is reached twice on the clock network"
    }
    if {[llength $output] != 1} {
      stop "$cell_name on the clock network has [llength $output] outputs"
    }
    set next [get_nets -quiet -of_objects $output]
    dict set clock_cells $cell_name [list $kind $gated [expr {$next eq "" ? "" : [get_full_name $next]}]]
    dict lappend net_cells [get_full_name $net] $cell_name
    if {$next ne ""} {
      lappend pending [list $next [expr {$gated || $kind eq "gate"}]]
    }
  }
}
if {[dict size $sinks] != [dict size $register_clock_pins]} {
  stop "the clock walk reaches [dict size $sinks] of [dict size $register_clock_pins] register clock pins"
}

# CLOCK CELL CLASSES
# A buffer that drives a register clock pin is a leaf, even when it drives
# other buffers too. The origin of a cell is read from the name that the tree
# builder or the flow gave it.
proc origin {name} {
  foreach {pattern label} {clkbuf_sram_* "SRAM clock buffers" clkbuf_eco_* "clock ECO buffers"
                           clkbuf_split_* "leaf copies" delaybuf_* "tree builder delay buffers"
                           clkbuf_leaf_* "tree builder leaves" clkbuf_* "tree builder buffers"} {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  return other
}

# The cells come in the order of the walk, so taken backwards each cell
# follows every cell below it.
set gate_below [dict create]
foreach name [lreverse [dict keys $clock_cells]] {
  lassign [dict get $clock_cells $name] kind gated net
  set below 0
  if {$net ne "" && [dict exists $net_cells $net]} {
    foreach child [dict get $net_cells $net] {
      if {[lindex [dict get $clock_cells $child] 0] eq "gate" || [dict get $gate_below $child]} {
        set below 1
      }
    }
  }
  dict set gate_below $name $below
}

set cell_class [dict create]
set class_count [dict create]
set mixed 0
dict for {name info} $clock_cells {
  lassign $info kind gated net
  set loads [expr {$net ne "" && [dict exists $drives $net] ? [dict keys [dict get $drives $net]] : {}}]
  if {$kind eq "gate"} {
    set class gates
  } elseif {"sram" in $loads} {
    set class sram
  } elseif {"flop" in $loads} {
    set class [expr {$gated ? "gated_leaves" : "ungated_leaves"}]
  } elseif {$gated} {
    set class gated_branches
  } elseif {[dict get $gate_below $name]} {
    set class tree
  } else {
    set class ungated_branches
  }
  if {$kind eq "buffer" && [llength $loads] > 1 && ("flop" in $loads || "sram" in $loads)} {
    incr mixed
  }
  dict set cell_class $name $class
  dict incr class_count $class
  dict incr class_count [list $class [origin $name]]
}
if {![dict exists $class_count gates]} {
  stop "the clock network has no clock gate"
}
foreach class {tree gated_leaves sram} {
  if {![dict exists $class_count $class]} {
    stop "the clock network has no cell of class $class"
  }
}
set flops [dict create]
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ni $macro_masters} {
    dict set flops [get_full_name $cell] 1
  }
}
if {![dict size $flops]} {
  stop "the design has no flop"
}

# PARASITICS
set unannotated [read_extracted $::env(CHECK_SPEF)]
puts "CLOCK_POWER parasitics $::env(CHECK_SPEF), $unannotated drivers without parasitics, none with loads"

# ACTIVITY
# power.py asks the same 95% of the pins from the VCD.
set scope [expr {[info exists ::env(CHECK_SCOPE)] ? $::env(CHECK_SCOPE) : "dtc_tb/dut"}]
read_vcd -scope $scope $::env(CHECK_VCD)
utl::redirectStringBegin
report_activity_annotation
set text [utl::redirectStringEnd]
if {![regexp -line {^unannotated\s+(\d+)\s*$} $text -> missing]} {
  stop "report_activity_annotation gave no count of unannotated pins: '[string trim $text]'"
}
set annotated 0
regexp -line {^vcd\s+(\d+)\s*$} $text -> annotated
set coverage [expr {$annotated + $missing ? 100.0 * $annotated / ($annotated + $missing) : 0.0}]
if {$coverage < 95.0} {
  stop [format "the VCD annotates %.1f%% of %d pins under %s, below 95%%" $coverage [expr {$annotated + $missing}] $scope]
}
puts [format "CLOCK_POWER activity %s, scope %s, %d pins annotated (%.1f%%)" $::env(CHECK_VCD) $scope $annotated $coverage]

# DESIGN TOTAL
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
if {[llength $groups] != 24} {
  stop "design_power gave [llength $groups] figures, not 24"
}
foreach group {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
  set group_power($group) [lrange $groups $index [expr {$index + 3}]]
}
set standard_cells [expr {[lindex $group_power(sequential) 3] + [lindex $group_power(combinational) 3] + [lindex $group_power(clock) 3]}]
puts [format "CLOCK_POWER standard cells %.3f mW: sequential %.3f, combinational %.3f, clock %.3f; SRAM macros %.3f mW apart" \
  [expr {1e3 * $standard_cells}] [expr {1e3 * [lindex $group_power(sequential) 3]}] \
  [expr {1e3 * [lindex $group_power(combinational) 3]}] [expr {1e3 * [lindex $group_power(clock) 3]}] \
  [expr {1e3 * [lindex $group_power(macro) 3]}]]
if {[info exists ::env(CHECK_POWER_MW)] && $::env(CHECK_POWER_MW) ne ""} {
  set deviation [expr {100.0 * (1e3 * $standard_cells - $::env(CHECK_POWER_MW)) / $::env(CHECK_POWER_MW)}]
  if {abs($deviation) > 0.5} {
    stop [format "standard cells read %.3f mW, %+.2f%% from the %s mW expected" [expr {1e3 * $standard_cells}] $deviation $::env(CHECK_POWER_MW)]
  }
  puts [format "CLOCK_POWER standard cells %+.2f%% from the %s mW expected" $deviation $::env(CHECK_POWER_MW)]
}

# POWER OF EVERY CELL
set rows [dict create]
set counts [dict create]
proc accumulate {key power} {
  global rows counts
  if {![dict exists $rows $key]} {
    dict set rows $key {0 0 0 0}
  }
  dict set rows $key [lmap a [dict get $rows $key] b $power {expr {$a + $b}}]
  dict incr counts $key
}

set census [dict create]
set timed_masters [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $macro_masters} continue
  if {![dict exists $timed_masters $master]} {
    dict set timed_masters $master [expr {[get_lib_cells -quiet */$master] ne ""}]
  }
  if {![dict get $timed_masters $master]} continue
  set name [get_full_name $cell]
  set power [sta::instance_power $cell $scene]
  if {[dict exists $cell_class $name]} {
    set class [dict get $cell_class $name]
    accumulate $class $power
    accumulate [list $class [origin $name]] $power
    accumulate clock $power
    if {$class eq "gates"} {
      set row [list "clock gates" ""]
    } else {
      set row [list "clock buffers" "[origin $name], [expr {[lindex [dict get $clock_cells $name] 1] ? {gated} : {ungated}}]"]
    }
  } elseif {[dict exists $flops $name]} {
    accumulate flops $power
    set row [list flops ""]
  } else {
    if {[string match HB*xp67_* $master]} {
      set part "delay cells"
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set part "signal buffers and inverters"
    } elseif {[string match TIE* $master]} {
      set part "tie cells"
    } else {
      set part logic
    }
    accumulate [list other $part] $power
    set row [expr {$part eq "delay cells" ? [list "delay cells" ""] : [list "other logic" $part]}]
  }
  accumulate all $power
  dict incr census [list {*}$row $master]
}
foreach key {clock flops all} {
  if {![dict exists $rows $key]} {
    dict set rows $key {0 0 0 0}
  }
}

# CELLS BY CLASS
# Sign-off's placed_cells counts the instances in rows (LEF class CORE) that
# have a signal pin, which leaves out the fillers and taps and keeps the ties.
set signoff_count 0
set physical [dict create]
set signal_pins [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![dict exists $signal_pins $master]} {
    dict set signal_pins $master [llength [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]]
  }
  if {[string match CORE* [$master getType]] && [dict get $signal_pins $master]} {
    incr signoff_count
  } elseif {![$master isBlock]} {
    dict incr physical "[$master getType] [$master getName]"
  }
}
proc master_list {entries} {
  return [join [lmap {master count} [lsort -stride 2 -integer -decreasing -index 1 $entries] {format "%s %d" $master $count}] ", "]
}
set classified 0
foreach class {"delay cells" "clock buffers" "clock gates" flops "other logic"} {
  set keys [lsearch -all -inline -index 0 [dict keys $census] $class]
  set total [tcl::mathop::+ 0 {*}[lmap key $keys {dict get $census $key}]]
  if {!$total} {
    stop "no cell falls in class $class"
  }
  incr classified $total
  set parts [lsort -unique [lmap key $keys {lindex $key 1}]]
  if {[llength $parts] < 2} {
    set masters [dict create]
    foreach key $keys {
      dict incr masters [lindex $key 2] [dict get $census $key]
    }
    puts [format "CLOCK_POWER cells %-44s %6d  %s" $class $total [master_list $masters]]
    continue
  }
  puts [format "CLOCK_POWER cells %-44s %6d" $class $total]
  foreach part $parts {
    set masters [dict create]
    foreach key [lsearch -all -inline -index 1 -exact $keys $part] {
      dict incr masters [lindex $key 2] [dict get $census $key]
    }
    puts [format "CLOCK_POWER cells   %-42s %6d  %s" $part [tcl::mathop::+ {*}[dict values $masters]] [master_list $masters]]
  }
}
puts [format "CLOCK_POWER cells %-44s %6d" "with a Liberty view, SRAMs aside" $classified]
puts [format "CLOCK_POWER cells %-44s %6d" "in rows with a signal pin (sign-off's count)" $signoff_count]
foreach key [lsort [dict keys $physical]] {
  puts [format "CLOCK_POWER cells %-44s %6d" "physical only: $key" [dict get $physical $key]]
}
puts [format "CLOCK_POWER cells %-44s %6d" "SRAM macros" [llength [macro_instances]]]
if {$classified != $signoff_count} {
  stop "$classified cells have a Liberty view, sign-off would count $signoff_count"
}
if {[info exists ::env(CHECK_CELLS)] && $::env(CHECK_CELLS) ne "" && $classified != $::env(CHECK_CELLS)} {
  stop "$classified cells against the $::env(CHECK_CELLS) expected"
}

# RECONCILIATION WITH THE GROUPS
# The clock cells are OpenSTA's clock group and the flops its sequential
# group, to within the single-precision sums of report_power; what is left
# is the combinational group.
proc reconcile {label figure reference} {
  if {abs($figure - $reference) > 1e-4 * abs($reference)} {
    stop [format "%s sum to %.4f mW against %.4f mW" $label [expr {1e3 * $figure}] [expr {1e3 * $reference}]]
  }
}
reconcile "the clock cells" [lindex [dict get $rows clock] 3] [lindex $group_power(clock) 3]
reconcile "the flops" [lindex [dict get $rows flops] 3] [lindex $group_power(sequential) 3]
reconcile "the standard cells" [lindex [dict get $rows all] 3] $standard_cells
set other_total [expr {[lindex [dict get $rows all] 3] - [lindex [dict get $rows clock] 3] - [lindex [dict get $rows flops] 3]}]
reconcile "the other cells" $other_total [lindex $group_power(combinational) 3]

# CLOCK ACTIVITY AT THE FLOPS
set rates [dict create]
dict for {name gated} $sinks {
  if {[dict get $register_clock_pins $name] in $macro_masters} continue
  dict lappend rates $gated [lindex [get_property [get_pins $name] activity] 0]
}
set free_rate [expr {2e12 / [get_property [get_clocks clk] period]}]
foreach gated {0 1} label {ungated gated} {
  if {![dict exists $rates $gated]} continue
  set values [dict get $rates $gated]
  puts [format "CLOCK_POWER %s flops: %d, clock pin toggle rate %.1f%% of the free clock on average" $label [llength $values] \
    [expr {100.0 * [tcl::mathop::+ {*}$values] / [llength $values] / $free_rate}]]
}

# FLOP CLOCK PINS
# Each flop is read again with every pin but its clock at zero toggle
# density, duty cycles kept for the state-dependent tables. What is left of
# its internal power is what the clock edges cost whether or not the flop
# changes state. The clock net itself is its driver's switching power.
# Every duty cycle is read before the first one is set, since reading an
# activity after a change propagates them all again.
set duties {}
dict for {flop unused} $flops {
  foreach pin [get_pins -of_objects [get_cells $flop]] {
    if {[dict exists $register_clock_pins [get_full_name $pin]]} continue
    set activity [get_property $pin activity]
    if {[llength $activity] != 3} {
      stop "cannot read the activity of [get_full_name $pin]: '$activity'"
    }
    lappend duties $pin [lindex $activity 1]
  }
}
foreach {pin duty} $duties {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set zeroed [expr {[llength $duties] / 2}]
set clocked {0 0 0 0}
dict for {flop unused} $flops {
  set clocked [lmap a $clocked b [sta::instance_power [get_cells $flop] $scene] {expr {$a + $b}}]
}
if {[lindex $clocked 1] > 1e-3 * [lindex [dict get $rows flops] 1]} {
  stop [format "the flops still switch %.4f mW with their outputs at rest" [expr {1e3 * [lindex $clocked 1]}]]
}
set clock_pins [list [lindex $clocked 0] 0 0 [lindex $clocked 0]]
set flop_rest [lmap a [dict get $rows flops] b $clock_pins {expr {$a - $b}}]
puts "CLOCK_POWER flop clock pins: $zeroed other pins of [dict size $flops] flops set to zero toggle density"

# TABLE
proc power_line {label count power {share ""}} {
  lassign $power internal switching leakage total
  set line [format "CLOCK_POWER %-42s %6d %9.3f %9.3f %9.4f %9.3f" $label $count \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
  if {$share ne ""} {
    append line [format " %6.1f%%" [expr {100.0 * $total / $share}]]
  }
  puts $line
}

set labels {tree "tree above the gates" ungated_branches "ungated branches above ungated leaves only"
  gates "clock gates, with the nets they drive"
  gated_branches "gated branches above the leaves" gated_leaves "gated leaves" ungated_leaves "ungated leaves"
  sram "SRAM clock buffers"}
set clock_all [lmap a [dict get $rows clock] b $clock_pins {expr {$a + $b}}]
set clock_share [lindex $clock_all 3]
puts [format "CLOCK_POWER %-42s %6s %9s %9s %9s %9s %7s" class cells "int mW" "sw mW" "leak mW" "total mW" share]
foreach class {tree ungated_branches gates gated_branches gated_leaves ungated_leaves sram} {
  if {![dict exists $class_count $class]} {
    power_line [dict get $labels $class] 0 {0 0 0 0} $clock_share
    continue
  }
  power_line [dict get $labels $class] [dict get $class_count $class] [dict get $rows $class] $clock_share
  set origins [lsort [lsearch -all -inline -index 0 [dict keys $class_count] $class]]
  set origins [lsearch -all -inline -not -exact $origins $class]
  if {[llength $origins] > 1} {
    foreach key $origins {
      power_line "  [lindex $key 1]" [dict get $class_count $key] [dict get $rows $key]
    }
  }
}
power_line "flop clock pins" [dict size $flops] $clock_pins $clock_share
power_line "clock, all" [expr {[dict size $clock_cells] + [dict size $flops]}] $clock_all $clock_share
puts "CLOCK_POWER $mixed leaves drive other clock cells as well"
puts [format "CLOCK_POWER %-42s %6s %9s %9s %9s %9s %7s" "rest of the standard cells" cells "int mW" "sw mW" "leak mW" "total mW" share]
set all_total [lindex [dict get $rows all] 3]
power_line "flops, all but the clock pins" [dict size $flops] $flop_rest $all_total
foreach part {"delay cells" "signal buffers and inverters" "tie cells" "logic"} {
  set key [list other $part]
  if {[dict exists $rows $key]} {
    power_line $part [dict get $counts $key] [dict get $rows $key] $all_total
  }
}
power_line "clock, all" [expr {[dict size $clock_cells] + [dict size $flops]}] $clock_all $all_total
power_line "standard cells" [dict get $counts all] [dict get $rows all] $all_total
