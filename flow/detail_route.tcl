source [file join [file dirname [info script]] common.tcl]

read_db $build/5_1_global_route.odb
file mkdir $build/reports
if {![grt::have_routes]} {
  stop "5_1_global_route.odb holds no global routes"
}

# DETAILED ROUTING
set drc_report $build/reports/5_2_route_drc.rpt
set_routing_layers -signal M2-M7 -clock M4-M7
access_pins
detailed_route \
  -no_pin_access \
  -output_drc $drc_report \
  -drc_report_iter_step 10 \
  -verbose 1

# CHECKS
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
# Router markers do not stop the flow. Sign-off's routing check counts
# them again, and the ECO stage can take them up.
puts "DETAIL ROUTE $violations router violations"

utl::teeStringBegin
check_antennas -report_file $build/reports/5_2_antennas.txt
set antennas [utl::teeStringEnd]
if {![regexp {Found 0 net violations} $antennas]} {
  stop "check_antennas reports violations"
}
if {![design_is_routed -verbose]} {
  stop "some nets are not routed"
}
report_design_area

write_stage 5_2_detail_route
