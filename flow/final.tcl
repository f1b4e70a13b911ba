source [file join [file dirname [info script]] common.tcl]

read_db $build/5_3_fill.odb

# FINAL DATABASE
global_connect
check_supplies
write_stage 6_final
write_def $build/6_final.def

# EXTRACTION
# The database and the DEF are written first, because extract_parasitics
# drops the router's patches. The platform's rules hold a single RC set, so
# one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $build/6_final.spef
write_spef $build/6_final.spef
if {![file exists $build/6_final.spef] || [file size $build/6_final.spef] == 0} {
  stop "extraction wrote no SPEF"
}
