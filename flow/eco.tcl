source [file join [file dirname [info script]] common.tcl]

read_db $build/5_2_detail_route.odb
define_corners SS FF
foreach corner {SS FF} {
  foreach library $::env(${corner}_LIBS) {
    read_liberty -corner $corner $library
  }
}
set ::clock_tree_built 1
read_constraints func 1
setup_timing
set_wire_rc -clock -layer M5
file mkdir $build/reports

proc report_corners {label} {
  foreach corner {SS FF} {
    foreach check {max min} {
      report_checks -path_delay $check -scenes $corner -group_path_count 1 -format end
    }
  }
  report_tns -max
  report_tns -min
  puts "ECO $label done"
}

# EXTRACTED PARASITICS
set spef $build/5_2_eco_input.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set_case_analysis 0 [get_ports scan_en]
report_corners "before"

# CELLS AS ROUTED
# Every cell is locked, so that legalization moves only the cells that
# repair adds or resizes.
set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# REPAIR
global_route -start_incremental
# On extracted parasitics the default moves crashed the tool in the first
# ECO of run 05 (signal 11 after about 20 iterations, with and without
# buffering), so setup is repaired by threshold swaps and sizing.
repair_timing -setup -repair_tns 100 -sequence "vt_swap,sizeup" -verbose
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
legalize "the ECO"

# NETS TO ROUTE AGAIN
# A net is routed again when one of its cells is new, moved or resized. Its
# old wires are destroyed so that the router starts it from its guides.
set changed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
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
