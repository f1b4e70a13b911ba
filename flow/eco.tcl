source [file join [file dirname [info script]] timing.tcl]

# SESSIONS
# Setup and hold are repaired on the extracted layout at SS, then hold at FF
# and at TT, each corner in a session of its own, and the changed nets are
# routed in a last session.
set step $::env(ECO_STEP)
set stages {SS {5_2_detail_route 5_2_eco_SS} FF {5_2_eco_SS 5_2_eco_FF} TT {5_2_eco_FF 5_2_eco_TT} route {5_2_eco_TT 5_2_eco}}
lassign [dict get $stages $step] input output
read_db $build/$input.odb
file mkdir $build/reports
set spef $build/5_2_eco_input.spef
set placement_file $build/5_2_eco_placement.txt

proc cell_places {} {
  set cells [dict create]
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# ROUTED PLACEMENT AND PARASITICS
# The routed cells and the extracted wires are kept for every session. Cells
# and nets that repair adds are missing from the SPEF, so they are timed
# without wire parasitics in the later sessions.
if {$step eq "SS"} {
  set handle [open $placement_file w]
  puts $handle [cell_places]
  close $handle
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

if {$step ne "route"} {
  load_corner $step
  read_spef $spef
  set_case_analysis 0 [get_ports scan_en]
  report_slack "ECO $step before"

  # Every cell is locked, so that legalization moves only the cells that
  # repair adds or resizes.
  set before [cell_places]
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # On extracted parasitics the default moves crashed the tool in the first
  # ECO of run 05 (signal 11 after about 20 iterations, with and without
  # buffering), so setup is repaired by threshold swaps and sizing.
  if {$step eq "SS"} {
    repair_timing -setup -repair_tns 100 -sequence "vt_swap,sizeup" -verbose
  }
  unset_case_analysis [get_ports scan_en]
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin 5 -verbose

  # A resized cell can overlap its neighbours, so it is unlocked to move.
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  legalize "the ECO at $step"
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  report_slack "ECO $step after"
  write_stage $output
  exit
}

# NETS TO ROUTE AGAIN
# A net is routed again when one of its cells is new, moved or resized since
# detailed routing. Its old wires are destroyed so that the router starts it
# from its guides.
set handle [open $placement_file]
set before [read $handle]
close $handle
load_corner SS
global_route -start_incremental
set changed {}
dict for {name place} [cell_places] {
  if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
  foreach iterm [[[block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [dict size $changed] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/5_2_eco_congestion.rpt

# ROUTING
set drc_report $build/reports/5_2_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "ECO $violations router violations"
if {![design_is_routed -verbose]} {
  stop "some nets are not routed after the ECO"
}

write_stage 5_2_eco
