source [file join [file dirname [info script]] timing.tcl]

# SESSIONS
# Setup is repaired at SS first, then hold at FF and at TT, each corner in
# a session of its own, and a last session at SS repairs what hold is left
# there and confirms that hold repair took no setup.
set step $::env(REPAIR_CORNER)
set stages {SS {4_1_cts 4_2_repair_SS} FF {4_2_repair_SS 4_2_repair_FF} TT {4_2_repair_FF 4_2_repair_TT} confirm {4_2_repair_TT 4_2_repair}}
lassign [dict get $stages $step] input output
set corner [expr {$step eq "confirm" ? "SS" : $step}]
set slack_file $build/reports/4_2_repair_SS_setup_slack.txt
read_db $build/$input.odb
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
load_corner $corner
file mkdir $build/reports

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_slack "REPAIR $corner before repair"

# SETUP
# Scan shift runs at 200 MHz, so setup is repaired with scan_en held low.
# SLVT cells are allowed here, and their share is held to 32% below.
if {$step eq "SS"} {
  repair_design -slew_margin 20
  repair_timing -setup -repair_tns 100 -verbose
  report_slack "REPAIR SS setup repair"
}

# HOLD
# scan_en is left free, so the shift paths from QN to SI are repaired too.
# The margin covers the step from placement estimates to extracted wires,
# which moved hold by under 5 ps at 99% of the endpoints near a miss. The
# platform bars the HB delay cells with the other fractional cells, so
# they are freed here.
set hold_margin 5
unset_case_analysis [get_ports scan_en]
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc timing_endpoints {} {
  return [concat [all_registers -data_pins] [all_outputs]]
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# HOLD CELLS BY HAND
# The FF and TT sessions cannot see SS setup, so the SS session writes the
# setup slack of every cell input and endpoint after setup repair, and the
# last session reads it again from the layout. Each endpoint under the hold margin gets
# delay cells one at a time, at the pin of its hold path nearest the
# endpoint whose SS slack pays for the cell with the setup margin left, so
# a short branch is delayed without the long path that meets it. Each cell
# goes on a load pin of its own, beside that pin's cell, so no other path
# is touched. The costs at
# SS and the gains at each corner are the Liberty delays at 20 ps and
# 0.7 fF, with the 5% derates. They hold for a cell input, so an SRAM pin,
# which loads 5 fF, is never the place. A pin that func mode does not time
# for setup is on the scan enable's tree, whose setup is timed only in
# shift at 5 ns, so it is given 1 ns of room.
set setup_margin 20.0
set shift_room 1000.0
set delay_cells {
  HB1xp67_ASAP7_75t_L 28 {SS 24 TT 18 FF 13}
  HB2xp67_ASAP7_75t_L 43 {SS 34 TT 27 FF 20}
  HB3xp67_ASAP7_75t_L 60 {SS 44 TT 35 FF 26}
  HB4xp67_ASAP7_75t_L 79 {SS 56 TT 44 FF 32}
}

proc input_pins {} {
  set pins [get_pins -of_objects [get_cells *] -filter "direction == input"]
  return [concat $pins [all_outputs]]
}

proc read_slack_file {} {
  set handle [open $::slack_file]
  set slacks [dict create]
  foreach line [split [string trim [read $handle]] \n] {
    dict set slacks {*}$line
  }
  close $handle
  return $slacks
}

# The data pins of a hold path that take a load, endpoint first.
proc hold_path_inputs {endpoint} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -to $endpoint] {
    foreach pin [[$path_end path] pins] {
      if {[string first / [get_full_name $pin]] < 0} break
      if {[get_property $pin direction] eq "output"} {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[$master isSequential]} break
        continue
      }
      lappend pins $pin
    }
  }
  return $pins
}

set added_by_hand 0
proc delay_short_branch {endpoint} {
  global delay_cells setup_margin hold_margin ss_slack added_by_hand
  for {set round 0} {$round < 6} {incr round} {
    set hold [get_property $endpoint slack_min]
    if {$hold >= $hold_margin} {
      return 1
    }
    set need [expr {$hold_margin - $hold}]
    set done 0
    set later {}
    foreach pin [hold_path_inputs $endpoint] {
      set name [get_full_name $pin]
      lappend later $name
      if {![dict exists $ss_slack $name] || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
      set room [expr {[dict get $ss_slack $name] - $setup_margin}]
      set chosen ""
      foreach {cell cost gains} $delay_cells {
        if {$cost > $room} break
        set chosen [list $cell $cost]
        if {[dict get $gains $::corner] >= $need} break
      }
      if {$chosen eq ""} continue
      lassign $chosen cell cost
      set net [get_nets -of_objects $pin]
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] -location $location \
        -buffer_name hold_${::step}_$added_by_hand -net_name hold_${::step}_net_$added_by_hand
      incr added_by_hand
      foreach downstream $later {
        if {[dict exists $ss_slack $downstream]} {
          dict set ss_slack $downstream [expr {min([dict get $ss_slack $downstream], [dict get $ss_slack $name] - $cost)}]
        }
      }
      set done 1
      break
    }
    if {!$done} {
      return 0
    }
  }
  return [expr {[get_property $endpoint slack_min] >= $hold_margin}]
}

proc write_slack_file {} {
  estimate_parasitics -placement
  set_case_analysis 0 [get_ports scan_en]
  set handle [open $::slack_file w]
  foreach pin [input_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF"} {
      set slack $::shift_room
    }
    puts $handle "[get_full_name $pin] $slack"
  }
  close $handle
  unset_case_analysis [get_ports scan_en]
}

proc save_slack_file {} {
  set handle [open $::slack_file w]
  dict for {name slack} $::ss_slack {
    puts $handle "$name $slack"
  }
  close $handle
}

proc repair_hold {} {
  global ss_slack hold_margin build step
  set short {}
  foreach pin [timing_endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $hold_margin} {
      lappend short [list $pin $slack]
    }
  }
  set before [instance_names]
  set alone {}
  foreach item [lsort -real -index 1 $short] {
    set pin [lindex $item 0]
    if {![delay_short_branch $pin]} {
      lappend alone $pin
    }
  }
  set handle [open $build/reports/4_2_repair_${step}_left_alone.txt w]
  foreach pin $alone {
    set name [get_full_name $pin]
    puts $handle [format "%s hold %.1f ps, SS setup %s ps" $name [get_property $pin slack_min] \
      [expr {[dict exists $ss_slack $name] ? [dict get $ss_slack $name] : "unknown"}]]
  }
  close $handle
  set handle [open $build/reports/4_2_repair_${step}_cells.txt w]
  set added 0
  foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $handle [$inst getName]
      incr added
    }
  }
  close $handle
  puts "REPAIR $step [llength $short] endpoints under the hold margin, $added delay cells, [llength $alone] left short"

  # Only the new cells move in legalization, so that no long path's cells
  # are pushed aside to make room for them.
  set locked {}
  foreach inst [[block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize "repair at $step"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# FF goes first, since it needs the most delay, and its cells cover much of
# what SS and TT need. Each session writes back the SS slack that its cells
# used, so the next one sees it. Setup is repaired again once its buffers
# are legalized, because legalization near the SRAM inputs takes setup that
# the slack file would otherwise hand out.
if {$step eq "SS"} {
  legalize "setup repair at SS"
  estimate_parasitics -placement
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -repair_tns 100
  legalize "setup repair after legalization"
  report_slack "REPAIR SS setup after legalization"
  write_slack_file
  file copy -force $slack_file $slack_file.before
} elseif {$step in {FF TT}} {
  set ss_slack [read_slack_file]
  repair_hold
  save_slack_file
} else {
  write_slack_file
  set ss_slack [read_slack_file]
  repair_hold
  estimate_parasitics -placement
  set_case_analysis 0 [get_ports scan_en]
  set failing {}
  foreach session {FF TT confirm} {
    set handle [open $build/reports/4_2_repair_${session}_cells.txt]
    set names [split [string trim [read $handle]] \n]
    close $handle
    foreach name $names {
      if {$name eq ""} continue
      set driver_pin [get_pins -quiet $name/Y]
      if {$driver_pin eq ""} {
        stop "$name, a delay cell of the $session session, is not in the database"
      }
      foreach pin [get_fanout -from $driver_pin -flat -endpoints_only] {
        if {[string first / [get_full_name $pin]] < 0 && [get_property $pin direction] ne "output"} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < 0} {
          dict set failing [get_full_name $pin] $slack
        }
      }
    }
  }
  set slack_file $slack_file.before
  set ss_slack [read_slack_file]
  set lost 0
  dict for {name slack} $failing {
    set before [expr {[dict exists $ss_slack $name] ? [dict get $ss_slack $name] : "none"}]
    if {$before eq "none" || $before >= 0} {
      incr lost
    }
    puts [format "REPAIR confirm   %s %.1f ps, %s ps before hold repair" $name $slack $before]
  }
  puts "REPAIR confirm: [dict size $failing] endpoints with delay cells fail setup at SS, $lost of them met it before hold repair"
  if {[dict size $failing]} {
    stop "[dict size $failing] endpoints with delay cells fail setup at SS"
  }
}

# REPORTS
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_slack "REPAIR $step hold repair"
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $build/reports/4_2_repair_${step}_setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $build/reports/4_2_repair_${step}_hold.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $build/reports/4_2_repair_${step}_setup.txt

# THRESHOLD VOLTAGE SHARE
set logic 0
set fast 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast
  }
}
set share [expr {100.0 * $fast / $logic}]
puts [format "REPAIR SLVT %d of %d cells (%.1f%%, limit 32%%)" $fast $logic $share]
if {$share > 32.0} {
  stop "SLVT share is over 32%"
}

write_stage $output
