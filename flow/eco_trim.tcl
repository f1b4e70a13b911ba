source [file join [file dirname [info script]] timing.tcl]

# LAST SWAPS ON THE ROUTED ECO
# The clock ECO only delays early flops, so a port register clocked late,
# behind the balancing buffers and below a clock gate, can stay over the
# port skew limit. The first session therefore reads every register on a
# port path at SS against the mean over all flops, and for each one more
# than 47 ps away swaps the clock cells above it, nearest first, to a faster
# threshold if late or a slower one if early, until it is within 47 ps. The
# limit sits 3 ps inside sign-off's 50 ps, which reads a late register up to
# 3 ps nearer the mean than this session does (in run 13, 50.8 ps against
# this session's 51.3 ps). A swap above many flops moves the mean, so the
# registers are read again against the new mean, up to four passes, until a
# pass makes no swap. In run 13 one pass left
# u_fill_staging.return_valid_reg at +51.3 ps, since later swaps took the
# mean from 500.2 to 495.7 ps.
#
# The ECO's new route can leave small misses: setup at SS on SRAM data pins,
# whose HB1xp67 cells drive the SRAM pin's 6 fF where the ECO counted
# 1.44 fF, and hold at FF on a scan link into a flop behind a new clock
# buffer, whose net the ECO read without wires. Threshold swaps keep every
# wire, so they mend such misses without a route. At SS, each endpoint under
# 3 ps of setup slack gets faster thresholds on its path's cells that drive
# one load, nearest the endpoint first. At FF, each endpoint under 1 ps of
# hold slack gets slower thresholds on such cells; where its path has none,
# the buffer that clocks the endpoint gets a faster one, so that it captures
# earlier. A last session at SS reads the result, and the swaps are then
# made on the routed database.
#
# Slew: in run 13 three loads of a BUFx10 with 70 loads over 29 by 24 um read
# 320.7 ps at FF against the 320 ps limit, with 15 ps at the driver, so the
# wire makes nearly all of it. Before the hold swaps, the FF session gives
# every driver of a pin within 5 ps of the limit a faster threshold, up to
# SLVT, which took those pins to 318.2 ps on sign-off's extraction. The FF
# and SS sessions stop if any pin is still over the limit.
set step $::env(ECO_STEP)
set spef $build/5_2_trim_input.spef
set skew_file $build/reports/5_2_trim_skew_swaps.txt
set setup_file $build/reports/5_2_trim_setup_swaps.txt
set hold_file $build/reports/5_2_trim_hold_swaps.txt
set slew_file $build/reports/5_2_trim_slew_swaps.txt
set slew_limit 320.0
set slew_margin 5.0
set order {SL L R}
set skew_limit 47.0

read_db $build/5_2_eco.odb

# The same cell one threshold faster (-1) or slower (+1), if the libraries
# that the flow reads have it.
proc flavor_step {inst direction} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> base flavor]} {
    return ""
  }
  set index [expr {[lsearch $::order $flavor] + $direction}]
  if {$index < 0 || $index >= [llength $::order]} {
    return ""
  }
  set candidate ${base}_ASAP7_75t_[lindex $::order $index]
  if {[[ord::get_db] findMaster $candidate] eq "NULL" || [get_lib_cells -quiet */$candidate] eq ""} {
    return ""
  }
  return $candidate
}

proc apply_swaps {file} {
  if {![file exists $file]} {
    return {}
  }
  set handle [open $file]
  set swaps [split [string trim [read $handle]] \n]
  close $handle
  foreach swap $swaps {
    if {$swap ne ""} {
      replace_cell [lindex $swap 0] [lindex $swap 2]
    }
  }
  return $swaps
}

proc single_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] == 2}]
    }
  }
  return 0
}

# The combinational cells of the data path in a report, endpoint first.
proc data_cells {report} {
  set cells {}
  set data 0
  foreach line [split $report \n] {
    if {[string match "Startpoint:*" $line]} {
      set data 1
    } elseif {$data && [string match "*data arrival time*" $line]} {
      break
    } elseif {$data && [regexp {\s(\S+)/\S+ \(\S+\)$} $line -> name]} {
      set inst [[block] findInst $name]
      if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && $inst ni $cells} {
        set cells [linsert $cells 0 $inst]
      }
    }
  }
  return $cells
}

proc report_text {arguments} {
  set file $::build/reports/5_2_trim_paths.txt
  report_checks {*}$arguments > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc endpoints {check limit} {
  set pins {}
  foreach line [split [report_text [list -path_delay $check -group_path_count 100 -slack_max $limit -format end]] \n] {
    if {[regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+-?[\d.]+} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slack_at {check pin} {
  if {![regexp {(-?[\d.]+)\s+slack} [report_text [list -path_delay $check -to $pin]] -> slack]} {
    stop "no path to $pin"
  }
  return $slack
}

# Swaps cells until the endpoint reaches its target, at most eight.
proc mend {handle check pin target direction keep} {
  for {set round 0} {$round < 8} {incr round} {
    set slack [slack_at $check $pin]
    if {$slack >= $target} {
      return
    }
    set chosen ""
    set step_by $direction
    foreach inst [data_cells [report_text [list -path_delay $check -to $pin]]] {
      if {$inst ni $keep && [single_load $inst] && [flavor_step $inst $direction] ne ""} {
        set chosen $inst
        break
      }
    }
    set clock_pin [[[sta::sta_to_db_pin [get_pins $pin]] getInst] findITerm CLK]
    if {$chosen eq "" && $check eq "min" && $clock_pin ne "NULL"} {
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [flavor_step [$iterm getInst] -1] ne ""} {
          set chosen [$iterm getInst]
          set step_by -1
        }
      }
    }
    if {$chosen eq ""} {
      puts "TRIM nothing left to swap for $pin at $slack ps"
      return
    }
    set master [flavor_step $chosen $step_by]
    puts $handle [list [$chosen getName] [[$chosen getMaster] getName] $master $pin $slack]
    replace_cell [$chosen getName] $master
  }
}

# PORT SKEW
# Registers on port paths: those that an input other than the clock
# reaches, and those that reach an output. This set holds
# u_reset_sync.stage1_reg, which sign-off leaves out: rst_n reaches it only
# at RESETN, on a path under set_max_delay.
proc port_registers {} {
  set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
                   [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    if {[string first / [get_full_name $pin]] < 0} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[is_flop $inst]} {
      dict set registers $inst 1
    }
  }
  return [dict keys $registers]
}

# A flop, as the mean counts it: not a macro and not a clock gate.
proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[[$inst getMaster] isSequential] && $master ni $::macro_masters
                && ![string match ICG* $master]}]
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc mean_arrival {} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    if {[is_flop [[sta::sta_to_db_pin $pin] getInst]]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The clock cells above a register, nearest first, up to the clock port.
proc clock_cells {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver "NULL"
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} break
    lappend cells $driver
    set iterm "NULL"
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set iterm $candidate
      }
    }
  }
  return $cells
}

proc mend_skew {handle} {
  set registers [port_registers]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set mean [mean_arrival]
    set swaps 0
    puts [format "TRIM pass %d: port registers %d, mean arrival %.1f ps" $pass [llength $registers] $mean]
    foreach inst $registers {
      for {set round 0} {$round < 6} {incr round} {
        set offset [expr {[clock_arrival $inst] - $mean}]
        if {abs($offset) <= $::skew_limit} break
        set direction [expr {$offset > 0 ? -1 : 1}]
        set chosen ""
        foreach cell [clock_cells $inst] {
          if {[flavor_step $cell $direction] ne ""} {
            set chosen $cell
            break
          }
        }
        if {$chosen eq ""} {
          puts [format "TRIM nothing left to swap above %s at %+.1f ps" [$inst getName] $offset]
          break
        }
        set master [flavor_step $chosen $direction]
        puts $handle [list [$chosen getName] [[$chosen getMaster] getName] $master [$inst getName] [format %.1f $offset]]
        replace_cell [$chosen getName] $master
        incr swaps
      }
    }
    if {$swaps == 0} break
  }
  report_port_skew $registers
}

proc report_port_skew {registers} {
  set worst 0.0
  set name none
  set mean [mean_arrival]
  foreach inst $registers {
    set offset [expr {[clock_arrival $inst] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set name [$inst getName]
    }
  }
  puts [format "TRIM port skew %+.1f ps at SS on %s" $worst $name]
}

# SLEW
# Pins whose slew is over the limit given, from the violator report of a
# limit set on the design for this session only.
proc slew_pins {limit} {
  set_max_transition $limit [current_design]
  set file $::build/reports/5_2_trim_slew.txt
  report_check_types -max_slew -violators > $file
  set_max_transition $::slew_limit [current_design]
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+/\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)$} $line -> pin limit_read slew]} {
      lappend pins [list $pin $slew]
    } elseif {[string match "*VIOLATED*" $line]} {
      stop "unparsed slew report line: $line"
    }
  }
  return $pins
}

proc mend_slew {handle} {
  set swapped {}
  foreach item [slew_pins [expr {$::slew_limit - $::slew_margin}]] {
    lassign $item pin slew
    set driver ""
    foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $driver in $swapped} continue
    set master [flavor_step $driver -1]
    if {$master eq ""} {
      puts [format "TRIM nothing left to swap for the slew of %s at %.1f ps" $pin $slew]
      continue
    }
    puts $handle [list [$driver getName] [[$driver getMaster] getName] $master $pin $slew]
    replace_cell [$driver getName] $master
    lappend swapped $driver
  }
  return $swapped
}

proc check_slew {corner} {
  set over [slew_pins $::slew_limit]
  set worst [lindex [lsort -real -decreasing -index 1 [concat $over {{none 0.0}}]] 0]
  set near [slew_pins [expr {$::slew_limit - $::slew_margin}]]
  puts [format "TRIM slew at %s: %d pins over %.0f ps, %d within %.0f ps of it" $corner [llength $over] $::slew_limit [llength $near] $::slew_margin]
  if {[llength $over] > 0} {
    stop "slew at $corner: [llength $over] pins over $::slew_limit ps, worst [lindex $worst 0] at [lindex $worst 1] ps"
  }
}

if {$step eq "apply"} {
  set count 0
  foreach file [list $skew_file $setup_file $slew_file $hold_file] {
    set handle [open $file]
    foreach swap [split [string trim [read $handle]] \n] {
      if {$swap eq ""} continue
      lassign $swap name old new
      set inst [[block] findInst $name]
      if {![$inst swapMaster [[ord::get_db] findMaster $new]]} {
        stop "the swap of $name to $new failed"
      }
      incr count
    }
    close $handle
  }
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
      stop "[$net getName] has no wires after the swaps"
    }
  }
  puts "TRIM $count swaps made, every net keeps its wires"
  write_stage 5_2_eco_trim
  exit
}

if {$step eq "setup"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
set corner [dict get {setup SS hold FF check SS} $step]
load_corner $corner
read_spef $spef
set_case_analysis 0 [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
report_slack "TRIM $step before"

if {$step eq "setup"} {
  set handle [open $skew_file w]
  mend_skew $handle
  close $handle
  set handle [open $setup_file w]
  foreach pin [endpoints max 3] {
    mend $handle max $pin 3.0 -1 {}
  }
  close $handle
} elseif {$step eq "hold"} {
  apply_swaps $skew_file
  set keep [lmap swap [apply_swaps $setup_file] {[block] findInst [lindex $swap 0]}]
  set handle [open $slew_file w]
  lappend keep {*}[mend_slew $handle]
  close $handle
  set handle [open $hold_file w]
  foreach pin [endpoints min 1] {
    mend $handle min $pin 1.0 1 $keep
  }
  close $handle
  check_slew FF
} else {
  apply_swaps $skew_file
  apply_swaps $setup_file
  apply_swaps $slew_file
  apply_swaps $hold_file
  report_port_skew [port_registers]
  check_slew SS
}
report_slack "TRIM $step after"
global_route -end_incremental
