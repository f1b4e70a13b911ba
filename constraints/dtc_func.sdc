# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE
# The flow's repair steps set ::dtc_scan_enable_free, so that the scan_en
# tree is built and the shift paths are repaired at the functional period.
if {![info exists ::dtc_scan_enable_free] || !$::dtc_scan_enable_free} {
  # Scan shift is off in functional mode, so the shift paths are not timed here.
  set_case_analysis 0 [get_ports scan_en]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORTS
source [file join [file dirname [info script]] dtc_ports.sdc]
