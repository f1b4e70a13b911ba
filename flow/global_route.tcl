source [file join [file dirname [info script]] timing.tcl]

read_db $build/4_2_repair.odb
load_corner SS
file mkdir $build/reports

# LAYER ADJUSTMENTS
# M2 gives about half of its tracks to pin access and to the vias down to the
# M1 rails.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# GLOBAL ROUTING
access_pins
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose} message]} {
  write_db $build/5_1_global_route_failed.odb
  stop "global routing failed: $message"
}

# SETUP REPAIR ON ROUTED ESTIMATES
# The routed estimates read worse than placement's, on the plane-fit
# selectors and the eviction handshake. Setup is repaired here at SS, and
# hold only in the ECO stage on extracted wires, because a hold repair on
# these estimates runs long without closing. Extracted wires read setup
# worse again, mostly as coupling on long M5 and M6 wires, so repair aims
# 45 ps beyond the estimates and leaves the rest to the ECO stage.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_slack "GLOBAL ROUTE routed estimates"
global_route -start_incremental

# SLEW REPAIR ON ROUTED ESTIMATES
# Slew repaired on placement estimates alone goes over the 320 ps limit at
# SS once routed, on buffers with many loads and on long inverter and QN
# scan links. The extracted layout reads such nets up to half as high again
# as these estimates, so slew is repaired here to 40% below the limit. With
# a maximum wire length repair_design stalls in its first iteration, so
# wires are left to the slew margin. Setup repair removes no buffer, so that
# these and the hold buffers of the last stage stay. scan_en is free while
# slew is repaired, because under its case analysis the scan enable tree
# keeps overloaded BUFx2 cells. Slew is repaired again after setup repair,
# which resizes and rebuffers.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 45 -repair_tns 100 -skip_buffer_removal -verbose
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
legalize "global routing repair"
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so any violation here means
# the rules changed and the flow must add diodes.
utl::teeStringBegin
check_antennas -report_file $build/reports/5_1_antennas.txt
set antennas [utl::teeStringEnd]
if {![regexp {Found 0 net violations} $antennas]} {
  stop "check_antennas reports violations"
}

# REPORTS
report_slack "GLOBAL ROUTE global routing"
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $build/reports/5_1_global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $build/reports/5_1_global_route_hold.txt

write_stage 5_1_global_route
