source [file join [file dirname [info script]] common.tcl]

read_db $build/4_1_cts.odb
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# CORNERS
# Setup is repaired at SS and hold at both corners. The macros have a single
# typical view, which the second corner shares.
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
  puts "REPAIR $label done"
}

estimate_parasitics -placement
report_corners "before repair"

# SETUP
# Scan shift runs at 200 MHz, so setup is repaired with scan_en held low.
# SLVT cells are allowed here, and their share is held to 32% below.
set_case_analysis 0 [get_ports scan_en]
repair_design
repair_timing -setup -repair_tns 100 -verbose
report_corners "setup repair"

# HOLD
# scan_en is left free, so the shift paths from QN to SI are repaired too.
# The margin covers the step from placement estimates to extracted wires.
# Nearly every scan link needs delay, more than the stock cap of 20% of the
# cells allows. The platform bars the HB delay cells with the other
# fractional cells, but they are freed here. With buffers alone, repair
# stalled at -51 ps after 17,428 buffers, and a short run with the delay
# cells freed then closed the remaining 5,439 endpoints.
unset_case_analysis [get_ports scan_en]
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -verbose

# LEGALIZATION
legalize "repair"

# REPORTS
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_corners "hold repair"
report_design_area
report_checks -path_delay max -scenes SS -group_path_count 20 -format end > $build/reports/4_2_repair_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -format end > $build/reports/4_2_repair_hold.txt
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $build/reports/4_2_repair_setup.txt

# THRESHOLD VOLTAGE SHARE
set logic 0
set fast 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast
  }
}
set share [expr {100.0 * $fast / $logic}]
puts [format "REPAIR SLVT %d of %d cells (%.1f%%, limit 32%%)" $fast $logic $share]
if {$share > 32.0} {
  stop "SLVT share is over 32%"
}

write_stage 4_2_repair
