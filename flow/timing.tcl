source [file join [file dirname [info script]] common.tcl]

# ONE CORNER A SESSION
# Port budgets count from a register's clock pin. With two corners loaded
# OpenSTA mixes their clock latencies and reads port paths unlike sign-off,
# which loads one, so every timing session after the tree loads one corner.
proc load_corner {corner} {
  foreach library $::env(${corner}_LIBS) {
    read_liberty $library
  }
  set ::clock_tree_built 1
  read_constraints func 1
  setup_timing
  set_wire_rc -clock -layer M5
}

proc report_slack {label} {
  foreach check {max min} {
    report_checks -path_delay $check -group_path_count 1 -format end
  }
  report_tns -max
  report_tns -min
  report_worst_slack -max
  report_worst_slack -min
  puts "$label done"
}

