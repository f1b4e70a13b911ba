source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set views $build/views
file mkdir $views $build/reports

# ABSTRACT AND NETLIST
if {$view eq "abstract"} {
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/dtc.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/dtc.v
  exit
}

# ONE CORNER
set corner $::env(CORNER)
foreach library $::env(${corner}_LIBS) {
  read_liberty $library
}
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# LIBERTY VIEW
# write_timing_model would count the clock port's driving cell into every
# arc, so the view is written with that one driving cell left out.
if {$view eq "liberty"} {
  rename ::sta::set_driving_cell ::sta::sdc_set_driving_cell
  rename ::set_driving_cell {}
  proc ::sta::set_driving_cell {args} {
    set kept {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ne "clk"} {
        lappend kept $port
      }
    }
    ::sta::sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
  interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
  read_constraints func
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name dtc_$corner -cell_name dtc $views/dtc_$corner.lib
  exit
}

# FINAL TIMING
set mode $::env(MODE)
read_constraints $mode
set report $build/reports/6_final_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
utl::redirectStringBegin
report_tns -max -digits 1
set setup_total [lindex [utl::redirectStringEnd] end]
utl::redirectStringBegin
report_tns -min -digits 1
set hold_total [lindex [utl::redirectStringEnd] end]
set summary [format "FINAL %s %s setup WNS %.1f ps TNS %s ps, hold WNS %.1f ps TNS %s ps" \
  $mode $corner $setup $setup_total $hold $hold_total]
puts $summary
set handle [open $report a]
puts $handle $summary
close $handle

if {$corner eq "SS"} {
  write_sdc -no_timestamp $views/dtc_$mode.sdc
}
