# ECO ROUTING
# Cells that an ECO adds are legalised with every other cell locked, so only
# they move. The incremental global route, which the caller opens before its
# edits, gives guides to the nets whose pins changed. Then every wire is
# removed and the block is routed again from its guides, as in the detailed
# routing stage. A detailed route that keeps the other wires stops on pins
# that no edit touched but that lost their access point (DRT-1231), and
# keeps M1 and M2 spacing markers from pass to pass. No session that routes
# here extracts parasitics, because extraction drops the router's patches.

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

proc eco_route {label} {
  global_route -end_incremental -congestion_report_file $::build/reports/5_2_${label}_congestion.rpt
  set nets [lmap net [[block] getNets] {expr {[$net getSigType] in {POWER GROUND} ? [continue] : $net}}]
  puts "ECO $label: [destroy_wires $nets] nets lose their wires"
  set drc_report $::build/reports/5_2_${label}_drc.rpt
  access_pins
  detailed_route -no_pin_access -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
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
