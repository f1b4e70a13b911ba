source [file join [file dirname [info script]] .. flow common.tcl]

# LIBRARIES AND DESIGN
# Power is reported at the typical corner, with SLVT views for the cells
# that repair swapped.
foreach group {AO_LVT_TT_nldm_211120.lib.gz INVBUF_LVT_TT_nldm_220122.lib.gz OA_LVT_TT_nldm_211120.lib.gz
               SEQ_LVT_TT_nldm_220123.lib SIMPLE_LVT_TT_nldm_211120.lib.gz AO_SLVT_TT_nldm_211120.lib.gz
               INVBUF_SLVT_TT_nldm_220122.lib.gz OA_SLVT_TT_nldm_211120.lib.gz SEQ_SLVT_TT_nldm_220123.lib
               SIMPLE_SLVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_constraints func

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "POWER parasitics extracted, $::env(POWER_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "POWER parasitics estimated from placement"
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# POWER BY GROUP
utl::redirectStringBegin
report_power
set text [utl::redirectStringEnd]
puts $text

set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    stop "report_power has no $group line"
  }
  if {![string is double -strict $total]} {
    stop "report_power gives '$total' for $group"
  }
  dict set groups $group $total
}
set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
puts [format "POWER_RESULT standard_cells_mw %.4f sequential_mw %.4f combinational_mw %.4f clock_mw %.4f macro_mw %.4f" \
  [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups Sequential]}] [expr {1e3 * [dict get $groups Combinational]}] \
  [expr {1e3 * [dict get $groups Clock]}] [expr {1e3 * [dict get $groups Macro]}]]
