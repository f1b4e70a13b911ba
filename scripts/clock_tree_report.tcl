source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CORNER)
read_db $::env(CHECK_DB)
foreach library $::env(${corner}_LIBS) {
  read_liberty $library
}
setup_timing
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints func
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# LATENCY AT EVERY REGISTER
# The late arrival of the rising edge at each register clock pin, flops and
# SRAMs apart. Clock gates are not sinks.
set flop_times {}
set macro_times {}
set slowest_slew 0.0
set slowest_pin ""
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF"} continue
  set name [get_full_name $pin]
  if {[get_property $inst ref_name] in $macro_masters} {
    lappend macro_times [list $time $name]
  } else {
    lappend flop_times [list $time $name]
  }
  set slew [get_property $pin slew_max]
  if {$slew > $slowest_slew} {
    set slowest_slew $slew
    set slowest_pin $name
  }
}
if {![llength $flop_times]} {
  stop "no register clock pin has a clock arrival"
}

proc summary {times} {
  set values [lmap item $times {lindex $item 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

lassign [summary $flop_times] low mean high
puts [format "CLOCK %s %s: %d flops, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $corner $parasitics [llength $flop_times] $low $high $mean [expr {$high - $low}]]
set sorted [lsort -real -index 0 $flop_times]
set count [llength $sorted]
puts [format "CLOCK %s percentiles: 1%% %.1f, 10%% %.1f, 50%% %.1f, 90%% %.1f, 99%% %.1f ps" $corner \
  {*}[lmap fraction {0.01 0.1 0.5 0.9 0.99} {lindex $sorted [expr {int($fraction * ($count - 1))}] 0}]]
foreach item [lrange $sorted 0 2] {
  puts [format "CLOCK %s   earliest %.1f ps %s" $corner {*}$item]
}
foreach item [lrange [lsort -real -decreasing -index 0 $flop_times] 0 2] {
  puts [format "CLOCK %s   latest   %.1f ps %s" $corner {*}$item]
}
foreach item [lsort -index 1 $macro_times] {
  puts [format "CLOCK %s SRAM %.1f ps (%+.1f ps from the flops' mean) %s" $corner [lindex $item 0] \
    [expr {[lindex $item 0] - $mean}] [lindex $item 1]]
}
puts [format "CLOCK %s slowest clock pin slew %.1f ps at %s" $corner $slowest_slew $slowest_pin]
