# ECO ROUTING
# Cells that an ECO adds are legalised with every other cell locked, so only
# they move. The nets whose pins changed lose their wires, the incremental
# global route gives them guides, and the detailed router routes them beside
# the wires that stay. The caller opens the incremental global route before
# its edits. No session that routes here extracts parasitics, because
# extraction drops the router's patches.

# CLOCK EDITS
# Each line of the clock ECO's list puts a chain of BUFx4 at a point and
# moves the listed clock pins from their net to the chain's end. The clock
# session and the routing session both make the edits from the list, so the
# timing sessions between them see the same netlist that is routed.
proc clock_edits {edit_file} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set new_insts {}
  set changed_nets {}
  set handle [open $edit_file]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} continue
    lassign $line stages x y pins
    set iterms [lmap pin $pins {[[block] findInst [lindex $pin 0]] findITerm [lindex $pin 1]}]
    set input [[lindex $iterms 0] getNet]
    if {$input ni $changed_nets} {
      lappend changed_nets $input
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set index [llength $new_insts]
      set inst [odb::dbInst_create [block] $master clkbuf_eco_$index]
      set net [odb::dbNet_create [block] clknet_eco_$index]
      $net setSigType CLOCK
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $net
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend new_insts $inst
      lappend changed_nets $net
      set input $net
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $input
    }
  }
  close $handle
  return [list $new_insts $changed_nets]
}

proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

proc eco_legalize {new_insts} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 0 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::teeStringBegin
  check_placement -verbose
  set report [utl::teeStringEnd]
  if {[regexp {DPL-\d+} $report]} {
    stop "check_placement failed after the ECO's legalisation"
  }
}

# An untouched pin can lose its access point in the router (DRT-1231). Its
# net then loses its wires as well and the router runs again, up to four
# times.
proc eco_route {changed_nets label} {
  set destroyed [destroy_wires $changed_nets]
  puts "ECO $label: [llength $changed_nets] nets to route, $destroyed of them lost their wires"
  global_route -end_incremental -congestion_report_file $::build/reports/5_2_${label}_congestion.rpt
  set drc_report $::build/reports/5_2_${label}_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> name pin]} {
      stop "the ECO's detailed route failed: $message"
    }
    set net [[[[block] findInst $name] findITerm $pin] getNet]
    destroy_wires [list $net]
    puts "ECO $label: $name/$pin had no access point, [$net getName] loses its wires, attempt [expr {$attempt + 1}]"
  }
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "ECO $label: $violations router violations"
  utl::teeStringBegin
  check_antennas -report_file $::build/reports/5_2_${label}_antennas.txt
  set antennas [utl::teeStringEnd]
  if {![regexp {Found 0 net violations} $antennas]} {
    stop "check_antennas reports violations after the ECO's routing"
  }
  if {![design_is_routed -verbose]} {
    stop "some nets are not routed after the ECO"
  }
}
