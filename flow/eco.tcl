source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# SESSIONS
# The clock ECO comes first. Setup is then repaired at SS and hold at FF,
# hold is read at TT, and setup is checked again at SS, each corner in a
# session of its own. The timing sessions make threshold swaps, which keep
# each cell's footprint and pins, and choose a delay cell for each endpoint
# that the swaps leave short of hold. The last session makes the swaps on
# the routed database, inserts the delay cells, and routes the block again
# from its guides (flow/eco_route.tcl).
set step $::env(ECO_STEP)
set stages {setup {5_2_eco_clock 5_2_eco_setup SS} hold {5_2_eco_setup 5_2_eco_hold FF}
  hold_tt {5_2_eco_hold "" TT} check {5_2_eco_hold 5_2_eco_check SS}}
file mkdir $build/reports
set spef $build/5_2_eco_input.spef
set swap_file $build/reports/5_2_eco_hold_swaps.txt
set placement_file $build/5_2_eco_placement.txt
set change_file $build/reports/5_2_eco_swaps.txt
set buffer_file $build/reports/5_2_eco_hold_cells.txt
proc short_file {corner} {
  return $::build/reports/5_2_eco_hold_short_$corner.txt
}

# SWAPS ON THE ROUTED DATABASE
# The incremental global route drops the wires of every net on a swapped
# cell, so the timing sessions only choose the swaps.
# This session makes them on the routed database by swapping masters, which
# keeps every wire, since the pins are the same.
if {$step eq "apply"} {
  read_db $build/5_2_detail_route.odb
  set handle [open $change_file]
  set changes [split [string trim [read $handle]] \n]
  close $handle
  foreach change $changes {
    lassign $change name master
    set inst [[block] findInst $name]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL" || ![$inst swapMaster $new]} {
      stop "the swap of $name to $master failed"
    }
  }
  set unrouted 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    stop "$unrouted nets have no wires after the swaps"
  }
  puts "ECO [llength $changes] swaps made, every net keeps its wires"

  # CLOCK EDITS AND DELAY CELLS
  # The clock ECO's edits are made again on the routed database. Each delay
  # cell goes between its endpoint and the endpoint's net, at the pin.
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  set new_insts [lindex [clock_edits $build/reports/5_2_eco_clock_edits.txt] 0]
  set handle [open $buffer_file]
  set buffers [split [string trim [read $handle]] \n]
  close $handle
  foreach buffer $buffers {
    if {$buffer eq ""} continue
    lassign $buffer name pin master
    set iterm [[[block] findInst $name] findITerm $pin]
    set net [$iterm getNet]
    set index [llength $new_insts]
    set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] hold_eco_$index]
    set output [odb::dbNet_create [block] hold_eco_net_$index]
    [$cell findITerm A] connect $net
    $iterm disconnect
    $iterm connect $output
    [$cell findITerm Y] connect $output
    set box [$iterm getBBox]
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setPlacementStatus PLACED
    lappend new_insts $cell
  }
  puts "ECO [llength $new_insts] clock buffers and delay cells inserted"
  if {[llength $new_insts]} {
    global_connect
    eco_legalize $new_insts
    eco_route eco
  } else {
    global_route -end_incremental
  }
  write_stage 5_2_eco
  exit
}

lassign [dict get $stages $step] input output corner
read_db $build/$input.odb

proc cell_places {} {
  set cells [dict create]
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# EXTRACTED PARASITICS
# The parasitics are written and read back once the corner is loaded.
# Extracted ahead of the Liberty and SDC, they are not used for timing.
if {$step eq "setup"} {
  set handle [open $placement_file w]
  puts $handle [cell_places]
  close $handle
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
load_corner $corner
read_spef $spef
set_case_analysis 0 [get_ports scan_en]
report_slack "ECO $step before"

# Swaps on a routed database are made inside an incremental global route,
# because without it a swap crashes in the global router's callback.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# SETUP REPAIR
# The swap move counts a hold cell (HB4xp67) and a buffer (BUFx4) as one
# footprint, although their pins differ, so hold cells are kept out of it.
if {$step eq "setup"} {
  set hold_cells {}
  foreach inst [[block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend hold_cells $inst
    }
  }
  repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence "vt_swap" -verbose
  foreach inst $hold_cells {
    $inst setDoNotTouch 0
  }
}

# HOLD REPAIR BY SLOWER THRESHOLDS
# Each cell on a failing hold path gets the next slower threshold of the
# same cell (SLVT to LVT, LVT to RVT where the RVT library has the cell),
# nearest the endpoint first, until the endpoint has 3 ps of slack. Paths
# are read from reports, because path objects from find_timing_paths
# crash the tool when their properties are read.
proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavor]} {
    return ""
  }
  set slower [expr {$flavor eq "SL" ? "L" : "R"}]
  set candidate ${base}_ASAP7_75t_$slower
  if {[[ord::get_db] findMaster $candidate] eq "NULL" || [get_lib_cells -quiet */$candidate] eq ""} {
    return ""
  }
  return $candidate
}

# Cells on the data part of each reported path, in path order.
proc path_cells {report} {
  set paths {}
  set cells {}
  set data 0
  foreach line [split $report \n] {
    if {[string match "Startpoint:*" $line]} {
      set cells {}
      set data 1
    } elseif {$data && [string match "*data arrival time*" $line]} {
      lappend paths $cells
      set data 0
    } elseif {$data && [regexp {\s(\S+)/\S+ \(\S+\)$} $line -> name]} {
      set inst [[block] findInst $name]
      if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && $inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  return $paths
}

proc report_text {arguments} {
  set file $::build/reports/5_2_eco_paths.txt
  report_checks {*}$arguments > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# Endpoints under 5 ps of hold slack, with their slack. The delay cells aim
# 2 ps above the swaps, because the clock ECO's new nets are read here
# without wires.
proc hold_short {} {
  set short {}
  foreach line [split [report_text {-path_delay min -group_path_count 1000 -slack_max 5 -format end}] \n] {
    if {[regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+)} $line -> pin slack]} {
      dict set short $pin $slack
    }
  }
  return $short
}

proc write_short {corner} {
  set handle [open [short_file $corner] w]
  dict for {pin slack} [hold_short] {
    puts $handle [list $pin $slack]
  }
  close $handle
}

# HOLD READ AT TT
if {$step eq "hold_tt"} {
  write_short TT
  exit
}

if {$step eq "hold"} {
  set handle [open $swap_file w]
  set endpoints {}
  foreach line [split [report_text {-path_delay min -group_path_count 200 -slack_max 3 -format end}] \n] {
    if {[regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+-?[\d.]+} $line -> pin]} {
      lappend endpoints $pin
    }
  }
  puts "ECO [llength $endpoints] endpoints under 3 ps of hold slack"
  foreach endpoint $endpoints {
    for {set round 0} {$round < 6} {incr round} {
      set report [report_text [list -path_delay min -to $endpoint]]
      if {![regexp {(-?[\d.]+)\s+slack} $report -> slack] || $slack >= 3} break
      set cells {}
      foreach inst [lindex [path_cells $report] 0] {
        if {[slower_master $inst] ne ""} {
          set cells [linsert $cells 0 $inst]
        }
      }
      if {$cells eq {}} break
      set inst [lindex $cells 0]
      set master [slower_master $inst]
      puts $handle "[$inst getName] [[$inst getMaster] getName] $master $endpoint $slack"
      replace_cell [$inst getName] $master
    }
  }
  close $handle
  write_short FF
}

# SETUP CHECK
# A hold swap on a path that fails setup at SS is taken back.
if {$step eq "check"} {
  set handle [open $swap_file]
  set swaps [lreverse [split [string trim [read $handle]] \n]]
  close $handle
  set failing {}
  foreach cells [path_cells [report_text {-path_delay max -group_path_count 200 -slack_max 0}]] {
    foreach inst $cells {
      dict set failing [$inst getName] 1
    }
  }
  set reverted 0
  foreach swap $swaps {
    if {$swap eq ""} continue
    lassign $swap name master
    if {[dict exists $failing $name]} {
      replace_cell $name $master
      incr reverted
    }
  }
  puts "ECO [llength $swaps] hold swaps, $reverted taken back for setup"
  write_short SS

  # DELAY CELLS FOR WHAT THE SWAPS LEAVE
  # Each endpoint short of 5 ps at any corner gets the smallest delay cell
  # that covers its shortfall at every corner, if its setup slack at SS
  # keeps 5 ps after the cell. A 10 ps margin would leave SRAM data pins
  # without a cell despite ample setup slack. The delays are the LVT
  # Liberty's at 10 ps of input slew and 1.44 fF, in ps at SS, TT and FF;
  # 80% of them is counted toward hold, the whole of them against setup.
  set cells {HB1xp67_ASAP7_75t_L {28.0 20.0 15.1} HB2xp67_ASAP7_75t_L {38.7 27.7 21.2}
    HB3xp67_ASAP7_75t_L {50.7 36.2 27.8} HB4xp67_ASAP7_75t_L {63.8 45.5 35.1}}
  # An endpoint that the largest cell does not cover gets two in a row,
  # the pair of least delay at SS that covers it. Behind a clock gate that
  # setup repair clocked later, a register can be short by more than one
  # cell gives.
  set choices {}
  dict for {master delays} $cells {
    lappend choices [list [list $master] $delays]
  }
  set pair_choices {}
  set masters [dict keys $cells]
  for {set i 0} {$i < [llength $masters]} {incr i} {
    for {set j $i} {$j < [llength $masters]} {incr j} {
      set first [lindex $masters $i]
      set second [lindex $masters $j]
      set delays [lmap a [dict get $cells $first] b [dict get $cells $second] {expr {$a + $b}}]
      lappend pair_choices [list [list $first $second] $delays]
    }
  }
  lappend choices {*}[lsort -real -index {1 0} $pair_choices]
  set pairs 0
  set needs {}
  foreach corner {SS TT FF} {
    set handle [open [short_file $corner]]
    foreach line [split [string trim [read $handle]] \n] {
      if {$line eq ""} continue
      lassign $line pin slack
      dict set needs $pin $corner [expr {5.0 - $slack}]
    }
    close $handle
  }
  set handle [open $buffer_file w]
  set unmet 0
  dict for {pin need} $needs {
    if {![regexp {(-?[\d.]+)\s+slack} [report_text [list -path_delay max -to $pin]] -> setup_slack]} {
      stop "no setup path to $pin"
    }
    set chosen ""
    foreach choice $choices {
      lassign $choice masters delays
      set covers 1
      foreach corner {SS TT FF} delay $delays {
        if {[dict exists $need $corner] && 0.8 * $delay < [dict get $need $corner]} {
          set covers 0
        }
      }
      if {$covers && [lindex $delays 0] + 5.0 <= $setup_slack} {
        set chosen $masters
        break
      }
    }
    if {$chosen eq ""} {
      puts "ECO no delay cell fits $pin: short by $need, setup slack $setup_slack at SS"
      incr unmet
      continue
    }
    if {[llength $chosen] > 1} {
      puts "ECO $pin: short by $need, two delay cells $chosen"
      incr pairs
    }
    # The routing session inserts each line's cell at the pin, so a second
    # line for the same pin puts its cell after the first.
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    foreach master $chosen {
      puts $handle [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $master $need $setup_slack]
    }
  }
  close $handle
  puts "ECO delay cells chosen for [expr {[dict size $needs] - $unmet}] endpoints, $pairs of them two in a row, endpoints without one: $unmet"
}

global_route -end_incremental -congestion_report_file $build/reports/5_2_eco_congestion_$step.rpt

# SWAPS ONLY
if {$step eq "check"} {
  set handle [open $placement_file]
  set before [read $handle]
  close $handle
  set swapped 0
  set handle [open $change_file w]
  dict for {name place} [cell_places] {
    if {![dict exists $before $name]} {
      stop "the ECO added $name"
    }
    lassign [dict get $before $name] location master
    lassign $place new_location new_master
    if {$master eq $new_master} continue
    if {$location ne $new_location || [regsub {_ASAP7_75t_\w+$} $master {}] ne [regsub {_ASAP7_75t_\w+$} $new_master {}]} {
      stop "the ECO changed $name from $master to $new_master at $new_location"
    }
    puts $handle "$name $new_master"
    incr swapped
  }
  close $handle
  if {[dict size $before] != [llength [[block] getInsts]]} {
    stop "the ECO removed cells"
  }
  puts "ECO $swapped cells swapped to another threshold"
}
report_slack "ECO $step after"
write_stage $output
