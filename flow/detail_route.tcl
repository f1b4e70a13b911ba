source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)

read_db $build/5_1_global_route.odb
file mkdir $build/reports
if {![grt::have_routes]} {
  stop "5_1_global_route.odb holds no global routes"
}

# DETAILED ROUTING
set drc_report $build/reports/5_2_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -drc_report_iter_step 10 \
  -verbose 1

# CHECKS
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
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
if {$violations} {
  stop "detailed routing left $violations violations"
}
