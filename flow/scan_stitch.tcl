source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_global_place

# CHAINS BY PLACEMENT
# The scan flops are cut into 16 strips of equal count from west to east.
# Each chain starts at its scan_in pin on the south edge, climbs north
# through the half of its strip away from its pins and comes back south
# through the half nearer them to its scan_out pin. Each link runs from QN to
# SI, so a shift inverts the data at every stage.
set chains 16
set flops {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $chains} {
  stop "only [llength $flops] scan flops"
}
set flops [lsort -integer -index 1 $flops]

set count [llength $flops]
set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $chains}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set start $end
  set half [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$half - 1}]]
  set east [lrange $strip $half end]
  set pin_box [[[block] findBTerm "scan_out\[$chain\]"] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set middle_x [lindex $strip $half 1]
  if {$pin_x >= $middle_x} {
    set up [lsort -integer -index 2 $west]
    set down [lsort -integer -decreasing -index 2 $east]
  } else {
    set up [lsort -integer -index 2 $east]
    set down [lsort -integer -decreasing -index 2 $west]
  }
  set order {}
  foreach item [concat $up $down] {
    lappend order [lindex $item 0]
  }
  lappend orders $order
}

# STITCHING
# scan_out is tied low in the RTL. Each scan_out port leaves the tie net and
# joins the QN net of its chain's last flop.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set ties {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [[block] findBTerm "scan_in\[$chain\]"]
  set scan_out [[block] findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    stop "no scan_in or scan_out port for chain $chain"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set order [lindex $orders $chain]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      stop "[$inst getName] is stitched twice"
    }
    $si connect $net
    set net [output_net $inst]
  }
  set last [lindex $order end]
  if {[string match u_reset_sync.* [$last getName]]} {
    stop "chain $chain ends on a reset synchronizer stage"
  }
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    lappend ties $old
  }
  $scan_out connect $net
  lappend lengths [llength $order]
  puts "SCAN chain $chain: [llength $order] flops, scan_in\[$chain\] to [$last getName] to scan_out\[$chain\]"
}

# Remove the ties that drove scan_out and now drive nothing.
foreach net [lsort -unique $ties] {
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  foreach inst $drivers {
    puts "SCAN removed tie [$inst getName]"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "SCAN $chains chains of $shortest to $longest flops"

read_constraints func
setup_timing
check_constraints

write_stage 3_3_scan_stitch
