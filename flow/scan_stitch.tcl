source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_global_place

# CHAINS BY CLOCK GROUP
# A link between two clock-gate groups crosses their clock skew and is the
# usual hold miss of the shift paths. Each chain therefore runs through whole
# groups: the groups (flops behind one gate, or all ungated flops) are sorted
# west to east by their centre and cut into 16 chains of equal count. Within
# its strip a chain starts at its scan_in pin on the south edge, climbs
# north through the groups in the half away from its pins and comes back
# south through the other half to its scan_out pin. Each link runs from QN
# to SI, so a shift inverts the data at every stage.
set chains 16
set groups [dict create]
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    stop "[$inst getName] has no clock net"
  }
  dict lappend groups [$clock getName] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {items index} {
  set total 0
  foreach item $items {
    incr total [lindex $item $index]
  }
  return [expr {$total / [llength $items]}]
}

# Inside a group the chain goes from each flop to the nearest one left,
# starting next to where the last group ended. An order by one coordinate
# alone gives links about twice as long.
proc nearest_path {items start} {
  lassign $start x y
  set path {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend path $item
    lassign [lrange $item 2 3] x y
  }
  return $path
}

set flops {}
foreach group [lsort -command {apply {{a b} {
    upvar groups groups
    expr {[centre [dict get $groups $a] 1] - [centre [dict get $groups $b] 1]}
  }}} [dict keys $groups]] {
  foreach item [dict get $groups $group] {
    lappend flops [linsert $item 1 $group]
  }
}
if {[llength $flops] < $chains} {
  stop "only [llength $flops] scan flops"
}

set count [llength $flops]
set start 0
set orders {}
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $chains}]
  set pieces [dict create]
  foreach item [lrange $flops $start [expr {$end - 1}]] {
    dict lappend pieces [lindex $item 1] $item
  }
  set start $end
  set placed {}
  dict for {group items} $pieces {
    lappend placed [list $group [centre $items 2] [centre $items 3]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lrange $placed 0 [expr {$half - 1}]]
  set east [lrange $placed $half end]
  set pin_box [[[block] findBTerm "scan_out\[$chain\]"] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$half == 0 || $pin_x >= [lindex $placed $half 1]} {
    set up $west
    set down $east
  } else {
    set up $east
    set down $west
  }
  set order {}
  set last [list [expr {[$pin_box xMin]}] [expr {[$pin_box yMax]}]]
  foreach piece [concat [lsort -integer -index 2 $up] [lsort -integer -decreasing -index 2 $down]] {
    foreach item [nearest_path [dict get $pieces [lindex $piece 0]] $last] {
      lappend order [lindex $item 0]
      set last [lrange $item 2 3]
    }
  }
  incr crossings [expr {[dict size $pieces] - 1}]
  lappend orders $order
}
puts "SCAN [dict size $groups] clock groups, $crossings links between groups"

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
