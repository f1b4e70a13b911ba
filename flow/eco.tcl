source [file join [file dirname [info script]] timing.tcl]

read_db $build/5_2_detail_route.odb
file mkdir $build/reports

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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_eco_input.spef
load_corner SS
read_spef $build/5_2_eco_input.spef
set_case_analysis 0 [get_ports scan_en]
report_slack "ECO SS before"

# SETUP REPAIR BY THRESHOLD SWAPS
# Only threshold swaps are made. They keep each cell's footprint and pins,
# so the routed wires stay as they are. In run 06 a detailed route of the
# 311 nets that sizing and hold buffers had touched rerouted the whole block
# and stood at 1.48 million markers and 40 GB after 14 minutes. Repair on a
# routed database also runs inside an incremental global route, because
# without it the first swap crashed in the global router's callback.
set before [cell_places]
foreach inst [[block] getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence "vt_swap" -verbose
global_route -end_incremental -congestion_report_file $build/reports/5_2_eco_congestion.rpt

foreach inst [[block] getInsts] {
  $inst setDoNotTouch 0
}

# SWAPS ONLY
# The swap move counts a hold cell (HB4xp67) and a buffer (BUFx4) as one
# footprint, although their pins differ, so hold cells are kept out of it.
set swapped 0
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
  incr swapped
}
if {[dict size $before] != [llength [[block] getInsts]]} {
  stop "the ECO removed cells"
}
puts "ECO $swapped cells swapped to another threshold"
report_slack "ECO SS after"

write_stage 5_2_eco
