source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow crossings.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_4_detail_place.odb"}]
read_db $database
puts "CHECK reading $database"

set failures 0
proc verdict {ok label detail} {
  global failures
  if {$ok} {
    puts "PASS $label: $detail"
  } else {
    puts "FAIL $label: $detail"
    incr failures
  }
}

set core [[block] getCoreArea]
set die [[block] getDieArea]

# OUTLINE
# Fixed at RTL freeze: core 248.832 x 166.320 um inside a 2.16 um margin.
set outline [format "core %.3f x %.3f um at (%.3f, %.3f), die %.3f x %.3f um" [microns [$core dx]] [microns [$core dy]] \
  [microns [$core xMin]] [microns [$core yMin]] [microns [$die dx]] [microns [$die dy]]]
verdict [expr {$outline eq "core 248.832 x 166.320 um at (2.160, 2.160), die 253.152 x 170.640 um"}] outline $outline

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set tech [[ord::get_db] getTech]

# UTILIZATION
# The floorplan figure takes the synthesized cell area from the floorplan
# step, the scan growth of every swapped flop, and the taps and macros as
# placed. The placed figure counts every cell now in the core.
set plan [dict create]
set plan_file [file join [file dirname $database] floorplan_plan.txt]
if {[file exists $plan_file]} {
  set handle [open $plan_file]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      dict set plan {*}$line
    }
  }
  close $handle
}
set tap_area 0.0
set macro_area 0.0
set placed_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  }
}
set placed [expr {$placed_area / $core_area}]
if {[dict exists $plan cell_area_um2]} {
  set planned [expr {([dict get $plan cell_area_um2] + 0.0729 * [dict get $plan flops_to_swap] + $tap_area + $macro_area) / $core_area}]
  verdict [expr {$planned >= 0.51 && $planned <= 0.56}] utilization_floorplan [format "%.1f%% (52%% at RTL freeze, 51%% to 56%% on the fixed outline)" [expr {100 * $planned}]]
} else {
  verdict 0 utilization_floorplan "no floorplan_plan.txt beside the database"
}
verdict [expr {$placed >= 0.50 && $placed <= 0.60}] utilization_placed [format "%.1f%% (50%% to 60%%)" [expr {100 * $placed}]]

# KEEP-OUTS
# No cell, tap or row may come within the 2 um halo of a macro.
set halo [dbu 2.0]
set intruders {}
set macros [macro_instances]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
foreach row [[block] getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "row [$row getName] under [$macro getName]"
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keepouts "[llength $intruders] cells or rows inside a macro halo [lrange $intruders 0 4]"

# MACRO ORIENTATION
# Every macro pin is on the west edge of the master, so R0 faces west and MY
# faces east. The 10 um in front of the pin edge must be open core: no core
# edge and no other macro.
set facing_problems {}
set channel [dbu 10.0]
foreach macro $macros {
  set orientation [$macro getOrient]
  set box [$macro getBBox]
  switch $orientation {
    R0 { set x0 [expr {[$box xMin] - $channel}]; set x1 [$box xMin] }
    MY { set x0 [$box xMax]; set x1 [expr {[$box xMax] + $channel}] }
    default {
      lappend facing_problems "[$macro getName] is $orientation"
      continue
    }
  }
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    lappend facing_problems "[$macro getName] faces the core edge"
    continue
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      lappend facing_problems "[$macro getName] faces [$other getName] at under 10 um"
    }
  }
}
set fill [macro_instances fakeram7_64x256]
if {[llength $fill] == 2} {
  lassign $fill first second
  if {[[$first getBBox] xMin] > [[$second getBBox] xMin]} {
    lassign [list $second $first] first second
  }
  if {[$first getOrient] ne "MY" || [$second getOrient] ne "R0"} {
    lappend facing_problems "the fill staging macros do not face one channel"
  }
}
verdict [expr {[llength $facing_problems] == 0}] macro_orientation "[llength $macros] macros; [join $facing_problems {; }]"

# PIN SIDES
# Pins by prefix: dc_ west and mx_ east on M4 and M6, pt_in_ and the clock,
# reset and scan pins south and pt_out_ north on M5 and M7. Pass-through bits
# share their x on both edges. No pin faces a macro that stands on its edge.
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
proc expected_side {name} {
  switch -glob $name {
    dc_* { return west }
    mx_* { return east }
    pt_out_* { return north }
    pt_in_* - scan_* - clk - rst_n { return south }
  }
  return unknown
}
set wrong {}
set pin_layers {west {M4 M6} east {M4 M6} south {M5 M7} north {M5 M7}}
set x_of [dict create]
set layer_of [dict create]
set signal_ports 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set name [$bterm getName]
  set side [side_of $bterm]
  set want [expected_side $name]
  if {$side ne $want} {
    lappend wrong "$name on $side, not $want"
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  if {$layer ni [dict get $pin_layers $side]} {
    lappend wrong "$name on $layer"
  }
  set box [$bterm getBBox]
  dict set x_of $name [expr {([$box xMin] + [$box xMax]) / 2}]
  dict set layer_of $name $layer
  foreach macro $macros {
    set keep [$macro getBBox]
    set covered 0
    switch $side {
      west - east { set covered [expr {[$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]}] }
      north - south { set covered [expr {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax]}] }
    }
    set against [switch $side {
      west { expr {[$keep xMin] - [$core xMin] < $halo} }
      east { expr {[$core xMax] - [$keep xMax] < $halo} }
      south { expr {[$keep yMin] - [$core yMin] < $halo} }
      north { expr {[$core yMax] - [$keep yMax] < $halo} }
    }]
    if {$covered && $against} {
      lappend wrong "$name faces [$macro getName]"
    }
  }
}
set unmatched 0
dict for {name x} $x_of {
  if {[string match pt_in_* $name]} {
    set partner [string map {pt_in_ pt_out_} $name]
    if {![dict exists $x_of $partner] || [dict get $x_of $partner] != $x || [dict get $layer_of $partner] ne [dict get $layer_of $name]} {
      incr unmatched
    }
  }
}
if {$unmatched} {
  lappend wrong "$unmatched pass-through bits with no partner at the same x and layer"
}
verdict [expr {[llength $wrong] == 0}] pin_sides "$signal_ports signal pins; [llength $wrong] problems [lrange $wrong 0 4]"

# WIRES OVER MACROS
set over [report_crossings placed 0.6]
verdict [expr {$over == 0}] macro_crossings "$over macros over 60% of their M6 tracks"

# SCAN CHAINS
# Each chain is traced from scan_in through buffers, QN to SI, to scan_out.
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[string match BUF* [$master getName]] || [string match HB* [$master getName]]}]
}
proc next_stage {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set chain_problems {}
set lengths {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [[block] findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  while 1 {
    set next [next_stage $net]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] == 1} {
      set last [lindex $flops 0 1]
      incr length
      set net [[$last findITerm QN] getNet]
      if {$net eq "NULL" || $length > 100000} {
        lappend chain_problems "chain $chain breaks after [$last getName]"
        break
      }
      continue
    }
    if {[llength $flops] == 0 && [lsearch -exact [lsearch -all -inline -index 0 $ports port] [list port "scan_out\[$chain\]"]] >= 0} {
      break
    }
    lappend chain_problems "chain $chain forks or ends wrongly after $length flops"
    break
  }
  if {$last ne "" && [string match u_reset_sync.* [$last getName]]} {
    lappend chain_problems "chain $chain ends on a synchronizer stage"
  }
  lappend lengths $length
  incr chained $length
}
set scan_flops 0
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  lappend chain_problems "$chained flops on chains of $scan_flops scan flops"
}
if {[llength $lengths] == 16} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > max(2, 0.02 * $longest)} {
    lappend chain_problems "chains range from $shortest to $longest flops"
  }
} else {
  set shortest 0
  set longest 0
}
verdict [expr {[llength $chain_problems] == 0}] scan_chains "16 chains of $shortest to $longest flops, $chained of $scan_flops scan flops; [join [lrange $chain_problems 0 4] {; }]"

# ROUTING LAYERS
# Signals stay on M1 to M7 and the supply mesh tops out on M8 and M9, whose
# M9 straps are the supply pins. The flow's own layer settings are read too.
set layer_problems {}
set handle [open [file join $root flow common.tcl]]
set settings [read $handle]
close $handle
if {![regexp {set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)} $settings -> signal_low signal_high clock_low clock_high]} {
  lappend layer_problems "no set_routing_layers in flow/common.tcl"
} elseif {[string range $signal_high 1 end] > 7 || [string range $clock_high 1 end] > 7} {
  lappend layer_problems "the flow routes signals up to $signal_high and clocks up to $clock_high"
}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [odb::getWireShapes $wire] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
      lappend layer_problems "[$net getName] is routed on [$layer getName]"
      break
    }
  }
}
foreach supply {VDD VSS} {
  set net [[block] findNet $supply]
  if {$net eq "NULL"} {
    lappend layer_problems "no $supply net"
    continue
  }
  set levels {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend levels [[$shape getTechLayer] getName]
      }
    }
  }
  foreach needed {M8 M9} {
    if {$needed ni $levels} {
      lappend layer_problems "$supply has no $needed straps"
    }
  }
  set pin_layers_of_supply {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers_of_supply [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers_of_supply] ne "M9"} {
    lappend layer_problems "$supply pins are on [lsort -unique $pin_layers_of_supply]"
  }
}
verdict [expr {[llength $layer_problems] == 0}] routing_layers "signals M1-M7, supply mesh on M8 and M9; [join [lrange $layer_problems 0 4] {; }]"

if {$failures} {
  puts "CHECK FLOORPLAN FAILED: $failures checks"
  exit 1
}
puts "CHECK FLOORPLAN PASSED"
