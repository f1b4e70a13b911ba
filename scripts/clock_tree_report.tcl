source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow clock.tcl]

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
} elseif {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "global_route"} {
  if {![grt::have_routes]} {
    stop "$::env(CHECK_DB) holds no global routes"
  }
  estimate_parasitics -global_routing
  set parasitics "global route"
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

# PORT REGISTERS BY EDGE
# Each register on a port path against the flops' mean, grouped by the edge
# of its ports. The limit is 5% of the period.
set port_limit 50.0
set by_edge [dict create]
dict for {inst edges} [port_registers] {
  set offset [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $mean}]
  foreach edge $edges {
    dict lappend by_edge $edge [list $offset [$inst getName]]
  }
}
if {![dict size $by_edge]} {
  stop "no register on a port path"
}
set over 0
foreach edge {west east south north} {
  if {![dict exists $by_edge $edge]} {
    puts [format "CLOCK %s port registers %-5s none" $corner $edge]
    continue
  }
  set items [lsort -real -index 0 [dict get $by_edge $edge]]
  set edge_over [llength [lmap item $items {expr {abs([lindex $item 0]) > $port_limit ? 1 : [continue]}}]]
  incr over $edge_over
  puts [format "CLOCK %s port registers %-5s %5d, %+.1f to %+.1f ps from the mean, %d over %.0f ps, earliest %s, latest %s" \
    $corner $edge [llength $items] [lindex $items 0 0] [lindex $items end 0] $edge_over $port_limit \
    [lindex $items 0 1] [lindex $items end 1]]
}
puts "CLOCK $corner port registers over the limit: $over"

# SRAM INPUTS
# Setup and hold at every SRAM input pin, worst per macro.
foreach inst [macro_instances] {
  set setup inf
  set hold inf
  set pins 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    incr pins
  }
  if {!$pins} {
    stop "[$inst getName] has no connected input"
  }
  puts [format "CLOCK %s SRAM inputs %s: %d pins, worst setup %+.1f ps, worst hold %+.1f ps" $corner [$inst getName] $pins $setup $hold]
}

# CLOCK GATE ENABLES
# Every enable check, sorted by setup slack, goes to the report file.
set enables {}
foreach inst [[block] getInsts] {
  if {![is_clock_gate $inst]} continue
  lappend enables [list [get_property [get_pins [$inst getName]/ENA] slack_max] [$inst getName]]
}
set enables [lsort -real -index 0 $enables]
set handle [open $::env(BUILD_DIR)/reports/clock_gate_enables_$corner.txt w]
foreach item $enables {
  puts $handle [format "%10.1f %s" {*}$item]
}
close $handle
set failing [llength [lmap item $enables {expr {[lindex $item 0] < 0 ? 1 : [continue]}}]]
puts [format "CLOCK %s clock gate enables: %d gates, worst %+.1f ps at %s, %d failing" $corner [llength $enables] {*}[lindex $enables 0] $failing]

# SCAN LINKS BY COMMON CLOCK NODE
# For each link from a flop's QN to the next flop's SI, the last clock cell
# that both flops share, named by its level in the tree.
proc clock_path {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver "NULL"
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} break
    set cells [linsert $cells 0 $driver]
    set iterm "NULL"
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set iterm $candidate
      }
    }
  }
  return $cells
}

proc tree_level {inst} {
  if {$inst eq "port"} {
    return port
  }
  if {[is_clock_gate $inst]} {
    return gate
  }
  foreach {pattern level} {clkbuf_leaf_* leaf clkbuf_standin_* gate clkbuf_tap_* tap clkbuf_h3_* h3 clkbuf_h2_* h2 clkbuf_h1_* h1 clkbuf_trunk_* trunk} {
    if {[string match $pattern [$inst getName]]} {
      return $level
    }
  }
  return other
}

set links [dict create]
set paths [dict create]
foreach inst [[block] getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set source ""
  foreach pin [get_fanin -to [get_pins [$inst getName]/SI] -flat -startpoints_only] {
    if {[string first / [get_full_name $pin]] >= 0} {
      set source [[sta::sta_to_db_pin $pin] getInst]
    }
  }
  if {$source eq "" || ![is_flop $source]} continue
  foreach flop [list $inst $source] {
    if {![dict exists $paths $flop]} {
      dict set paths $flop [clock_path $flop]
    }
  }
  set common port
  foreach a [dict get $paths $inst] b [dict get $paths $source] {
    if {$a ne $b} break
    set common $a
  }
  dict incr links [tree_level $common]
}
set above 0
foreach level {leaf gate tap h3 h2 h1 trunk port other} {
  if {![dict exists $links $level]} continue
  if {$level in {h3 h2 h1 trunk port}} {
    incr above [dict get $links $level]
  }
  puts [format "CLOCK %s scan links whose last shared clock cell is at the %s level: %d" $corner $level [dict get $links $level]]
}
puts "CLOCK $corner scan links that share no clock cell below the H-tree: $above"
