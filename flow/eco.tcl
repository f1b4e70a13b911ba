source [file join [file dirname [info script]] timing.tcl]

# SESSIONS
# Setup is repaired at SS, hold at FF, and setup is checked again at SS, each
# corner in a session of its own. Only threshold swaps are made. They keep
# each cell's footprint and pins, so the routed wires stay as they are. In
# run 06 a detailed route of the 311 nets that sizing and hold buffers had
# touched rerouted the whole block and stood at 1.48 million markers and
# 40 GB after 14 minutes.
set step $::env(ECO_STEP)
set stages {setup {5_2_detail_route 5_2_eco_setup SS} hold {5_2_eco_setup 5_2_eco_hold FF} check {5_2_eco_hold 5_2_eco_check SS}}
file mkdir $build/reports
set spef $build/5_2_eco_input.spef
set swap_file $build/reports/5_2_eco_hold_swaps.txt
set placement_file $build/5_2_eco_placement.txt
set change_file $build/reports/5_2_eco_swaps.txt

# SWAPS ON THE ROUTED DATABASE
# The incremental global route drops the wires of every net on a swapped
# cell (147 nets in run 06), so the timing sessions only choose the swaps.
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
# Extracted ahead of the Liberty and SDC, they were not used for timing.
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
# because without it the first swap crashed in the global router's callback.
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
# crashed the tool when their properties were read.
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
