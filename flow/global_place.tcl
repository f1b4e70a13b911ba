source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_scan_swap
read_constraints func
setup_timing

# CHECKS BEFORE PLACEMENT
check_constraints
check_macros
check_supplies

# GLOBAL PLACEMENT
# Timing-driven, and routability-driven because the macro channels and the
# pass-through band are dense. A one-site pad on each side of every cell keeps
# room for pin access. Each timing-driven round rebuffers the whole netlist,
# which takes minutes at this size, so there is one round, at 30% overflow.
global_placement -timing_driven -routability_driven -timing_driven_net_reweight_overflow {30} \
  -density 0.60 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3_2_global_place
