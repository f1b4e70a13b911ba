set build [file normalize [file join [file dirname [info script]] .. build dtc]]
set databases [expr {[info exists ::env(CHECK_DBS)] ? $::env(CHECK_DBS) : "$build/3_4_detail_place.odb $build/6_final.odb"}]
set plan_file [expr {[info exists ::env(CHECK_PLAN)] ? $::env(CHECK_PLAN) : "$build/floorplan_plan.txt"}]
set failures 0

# FLOORPLAN PLAN
if {![file exists $plan_file]} {
  puts "FAIL no floorplan plan $plan_file"
  exit 1
}
set plan [dict create]
set handle [open $plan_file]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 2} {
    dict set plan {*}$line
  } elseif {[string trim $line] ne ""} {
    puts "FAIL unparsed line in $plan_file: $line"
    exit 1
  }
}
close $handle
foreach key {core_width_um core_height_um die_width_um die_height_um utilization_target} {
  if {![dict exists $plan $key]} {
    puts "FAIL $plan_file has no $key"
    exit 1
  }
}
puts [format "UTIL plan core %.3f x %.3f um, die %.3f x %.3f um" [dict get $plan core_width_um] \
  [dict get $plan core_height_um] [dict get $plan die_width_um] [dict get $plan die_height_um]]

# AREAS OF EACH DATABASE
# Each database is read in a session of its own, so the script runs itself
# once more for every file.
if {![info exists ::env(CHECK_ONE_DB)]} {
  foreach database $databases {
    if {![file exists $database]} {
      puts "FAIL no database $database"
      incr failures
      continue
    }
    set status [catch {exec env CHECK_ONE_DB=$database CHECK_PLAN=$plan_file openroad -no_init -exit -threads 1 \
      [info script] 2>@1} output]
    foreach line [split $output "\n"] {
      if {[regexp {^(UTIL|PASS|FAIL) } $line] && ![string match "UTIL plan*" $line]} {
        puts $line
      }
    }
    if {$status || ![regexp -line {^PASS core } $output]} {
      incr failures
    }
  }
  exit [expr {$failures ? 1 : 0}]
}

set database $::env(CHECK_ONE_DB)
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set core_area [expr {$core_width * $core_height}]

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set fill_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set used [expr {$cell_area + $tap_area + $macro_area}]

puts [format "UTIL %s: core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" [file tail $database] \
  $core_width $core_height $core_area $die_width $die_height]
puts [format "UTIL %s: %d standard cells %.1f um2, taps %.1f um2, macros %.1f um2, fill and decap %.1f um2" \
  [file tail $database] $cells $cell_area $tap_area $macro_area $fill_area]
puts [format "UTIL %s: utilization %.2f%% (cells, taps and macros over the core; plan %.0f%% at floorplan)" \
  [file tail $database] [expr {100.0 * $used / $core_area}] [expr {100.0 * [dict get $plan utilization_target]}]]

# The plan rounds its sizes to 1 nm.
set tolerance 0.0015
set same 1
foreach {key value} [list core_width_um $core_width core_height_um $core_height die_width_um $die_width die_height_um $die_height] {
  if {abs($value - [dict get $plan $key]) > $tolerance} {
    puts [format "FAIL %s: %s is %.3f um, the plan gives %.3f um" [file tail $database] $key $value [dict get $plan $key]]
    set same 0
  }
}
if {$same} {
  puts "PASS core [file tail $database]: outline as planned"
}
