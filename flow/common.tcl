# SESSION
# The thread count comes from THREADS, which the Makefile sets to its fixed
# FLOW_THREADS (12), and is at most 12. Detailed routing holds about 34 GB
# and adds about 0.5 GB a thread, so 12 threads keep it near 40 GB.
set threads 8
if {[info exists ::env(THREADS)] && [string is integer -strict $::env(THREADS)]} {
  set threads [expr {min(12, max(1, $::env(THREADS)))}]
}
set_thread_count $threads

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set root [file normalize [file join [file dirname [info script]] ..]]
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32}

# LIBRARIES
# Gates and flops are LVT at the slow corner. The RVT buffer library is read
# only for BUFx4_ASAP7_75t_R, the driving cell that the SDC names at the ports.
proc read_libraries {} {
  global lib_dir macro_masters
  foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
                 SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

proc read_physical {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

proc load_stage {name} {
  global build
  read_db $build/$name.odb
  read_libraries
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
}

# Liberty warning about a timing group on an output pin of some SIMPLE cells.
suppress_message STA 1212

proc stop {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# CONSTRAINTS
# Any STA warning while the SDC is read (a pattern that matches nothing, an
# unknown option) stops the flow.
proc read_constraints {mode {scan_enable_free 0}} {
  global root
  set ::dtc_scan_enable_free $scan_enable_free
  utl::teeStringBegin
  read_sdc $root/constraints/dtc_$mode.sdc
  set text [utl::teeStringEnd]
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $text]
  if {[llength $problems]} {
    stop "the $mode SDC does not read cleanly: [join $problems {; }]"
  }
}

# Scan inputs that are not stitched yet have no driver and are not counted as
# holes; every other unconstrained endpoint stops the flow.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [utl::redirectStringEnd]
  set open_scan_inputs [dict create]
  foreach inst [[block] getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      dict set open_scan_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
    }
  }
  set holes {}
  set unstitched 0
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
      set listing 1
      continue
    }
    if {[regexp {^Warning:} $line]} {
      set listing 0
      lappend holes [string trim $line]
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} continue
    if {[dict exists $open_scan_inputs $name]} {
      incr unstitched
      continue
    }
    lappend holes $name
  }
  puts "CHECK [llength $holes] timing holes, $unstitched scan inputs not stitched yet"
  if {[llength $holes]} {
    stop "check_setup found [llength $holes] timing holes: [lrange $holes 0 9]"
  }
}

# TIMING SETUP
proc setup_timing {} {
  global platform
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  # The platform bars the fractional drive strengths, and repair keeps to LVT.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
}

# QUERIES
proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc macro_instances {{master_name *}} {
  set found {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_name [$master getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc is_flop_to_swap {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match DFFHQN* $name] && ![string match u_reset_sync.* [$inst getName]]}]
}

# PIN ACCESS
# With several threads pin_access lists an instance's access patterns in an
# order that differs between runs, and the detailed router reads them. With
# one thread the patterns repeat exactly, in about 30 s. The router is run
# with -no_pin_access after it, so that it keeps them instead of finding
# its own with eight threads.
proc access_pins {} {
  set_thread_count 1
  pin_access
  set_thread_count $::threads
}

# LEGALIZATION
# One free site to the right of every cell, because on abutted cells the M1
# pins of neighbours compete for their access vias on M2.
proc legalize {stage} {
  set_placement_padding -global -left 0 -right 1
  detailed_placement
  if {$stage eq "placement"} {
    optimize_mirroring
  }
  utl::teeStringBegin
  check_placement -verbose
  set report [utl::teeStringEnd]
  if {[regexp {DPL-\d+} $report]} {
    stop "check_placement failed after $stage"
  }
}

# LEGALITY CHECKS
proc check_macros {} {
  set core [[block] getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [macro_instances]
  foreach inst $macros {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
      stop "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stop "[$inst getName] lies outside the core"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid || $origin_y % $grid} {
      stop "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        stop "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  return [llength $macros]
}

proc check_supplies {} {
  set floating {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    stop "[llength $floating] supply pins are unconnected: [lrange $floating 0 9]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      stop "check_power_grid failed on $net: $message"
    }
  }
}
