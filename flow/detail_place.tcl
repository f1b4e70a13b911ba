source [file join [file dirname [info script]] common.tcl]

load_stage 3_3_scan_stitch
file mkdir $build/reports

# ELECTRICAL REPAIR
# scan_en is left free here: under its case analysis the resizer would leave
# its 16,000 loads on one net. Every switching port gets its own buffer, then
# slew, capacitance and fanout are repaired, which turns scan_en and the
# synchronized reset into trees. Synthesis leaves one tie cell for each
# constant, whose slew over dozens of output buffers is far over the limit,
# so each tie load gets a tie cell of its own.
read_constraints func 1
setup_timing
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_design
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
legalize "placement"

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/3_4_detail_place_setup.txt
report_checks -path_delay max -group_path_count 5 -format end > $build/reports/3_4_detail_place_endpoints.txt

write_stage 3_4_detail_place
