source [file join [file dirname [info script]] .. flow timing.tcl]
source [file join [file dirname [info script]] extracted.tcl]

# DESIGN AT FF
foreach name {CHECK_DB CHECK_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name does not name a file"
  }
}
if {![info exists ::env(FF_LIBS)] || ![llength $::env(FF_LIBS)]} {
  stop "FF_LIBS names no Liberty files"
}
read_db $::env(CHECK_DB)
load_corner FF
set unannotated [read_extracted $::env(CHECK_SPEF)]
puts "CENSUS parasitics $::env(CHECK_SPEF), $unannotated drivers without parasitics, none with loads"

# MACROS
set sram_names {}
foreach inst [macro_instances] {
  lappend sram_names [string map {\\ {}} [$inst getName]]
}
if {![llength $sram_names]} {
  stop "the database has no SRAM macro"
}

# ENDPOINT CLASSES
# scan_en stays free, as in the hold repair that chose most of these cells,
# so the delay cells on the scan_en tree have a hold path too.
set endpoint_classes [dict create]
set register_starts [dict create]
set port_starts [dict create]
proc endpoint_class {pin} {
  global endpoint_classes macro_masters register_starts port_starts
  set name [get_full_name $pin]
  if {[dict exists $endpoint_classes $name]} {
    return [dict get $endpoint_classes $name]
  }
  if {[$pin is_top_level_port]} {
    set class [expr {[string match scan_out* $name] ? "scan" : "output"}]
  } else {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst ref_name] in $macro_masters} {
      set class [list sram [get_full_name $inst]]
    } elseif {[get_property $pin lib_pin_name] eq "SI"} {
      set class scan
    } else {
      set path [find_timing_paths -to $pin -path_delay min]
      if {![llength $path]} {
        stop "$name has no hold path at FF"
      }
      set start [get_property $path startpoint]
      if {[$start is_top_level_port]} {
        set class port
        dict incr port_starts [get_full_name $start]
      } else {
        set class register
        dict incr register_starts [get_property [get_cells -of_objects $start] ref_name]
      }
    }
  }
  dict set endpoint_classes $name $class
  return $class
}

# DELAY CELLS
# Each cell takes the first class of its endpoints in the order of rank; a
# cell that reaches two SRAMs goes to the first of them by name.
set delay_cells [get_cells -quiet -filter "ref_name =~ HB*xp67_*" *]
if {![llength $delay_cells]} {
  stop "the database has no HB*xp67 delay cell"
}
set rank [list {*}[lmap name $sram_names {list sram $name}] scan port register output]
set cell_classes [dict create]
set mixtures [dict create]
set reached [dict create]
set links 0
foreach cell $delay_cells {
  set name [get_full_name $cell]
  if {![regexp {^HB(\d)xp67_} [get_property $cell ref_name] -> size]} {
    stop "cannot read the size of $name"
  }
  set endpoints [get_fanout -from [get_pins $name/Y] -flat -endpoints_only]
  if {![llength $endpoints]} {
    stop "delay cell $name reaches no timing endpoint"
  }
  incr links [llength $endpoints]
  set classes [lsort -unique [lmap pin $endpoints {endpoint_class $pin}]]
  set best [lindex [lsort -command {apply {{a b} {
    upvar rank rank
    expr {[lsearch -exact $rank $a] - [lsearch -exact $rank $b]}
  }}} $classes] 0]
  if {[lsearch -exact $rank $best] < 0} {
    stop "endpoint class '$best' of $name is not ranked"
  }
  dict lappend cell_classes $best $size
  foreach pin $endpoints {
    dict set reached $best [get_full_name $pin] 1
  }
  if {[llength $classes] > 1} {
    set srams [llength [lsearch -all -index 0 $classes sram]]
    set kinds [lmap kind {scan port register output} {expr {[lsearch -exact $classes $kind] < 0 ? [continue] : $kind}}]
    if {$srams} {
      set kinds [linsert $kinds 0 [expr {$srams > 1 ? "$srams SRAMs" : "sram"}]]
    }
    dict incr mixtures [join $kinds " + "]
  }
}

# TABLE
# The endpoints column counts each endpoint once, under its own class; the
# reached column counts the endpoints that the cells of the row reach.
proc label {class} {
  if {[lindex $class 0] eq "sram"} {
    return "SRAM [lindex $class 1]"
  }
  return [dict get {scan "scan link" port "register from a port" register "register from a register" output "output port"} $class]
}

set endpoint_counts [dict create]
dict for {name class} $endpoint_classes {
  dict incr endpoint_counts $class
}
puts [format "CENSUS %-44s %6s %5s %5s %5s %6s %9s %8s" class cells HB1 HB2 HB3 HB4 endpoints reached]
set total_cells 0
set total_endpoints 0
foreach class $rank {
  set sizes [expr {[dict exists $cell_classes $class] ? [dict get $cell_classes $class] : {}}]
  set endpoints [expr {[dict exists $endpoint_counts $class] ? [dict get $endpoint_counts $class] : 0}]
  set by_size [lmap size {1 2 3 4} {llength [lsearch -all -exact $sizes $size]}]
  set count [expr {[dict exists $reached $class] ? [dict size [dict get $reached $class]] : 0}]
  puts [format "CENSUS %-44s %6d %5d %5d %5d %6d %9d %8d" [label $class] [llength $sizes] {*}$by_size $endpoints $count]
  incr total_cells [llength $sizes]
  incr total_endpoints $endpoints
}
puts [format "CENSUS %-44s %6d %5d %5d %5d %6d %9d" total $total_cells \
  {*}[lmap size {1 2 3 4} {llength [lsearch -all -exact [concat {*}[dict values $cell_classes]] $size]}] $total_endpoints]

# RECONCILIATION
if {$total_cells != [llength $delay_cells]} {
  stop "the classes hold $total_cells delay cells, the database [llength $delay_cells]"
}
if {$total_endpoints != [dict size $endpoint_classes]} {
  stop "the classes hold $total_endpoints endpoints, the delay cells reach [dict size $endpoint_classes]"
}
foreach class {scan port register} {
  if {![dict exists $cell_classes $class]} {
    stop "no delay cell serves class '[label $class]'"
  }
}

set mixed [tcl::mathop::+ 0 {*}[dict values $mixtures]]
puts "CENSUS mixed $mixed delay cells reach endpoints of more than one class; $links cell-to-endpoint links in all"
foreach {mixture count} [lsort -integer -decreasing -stride 2 -index 1 $mixtures] {
  puts "CENSUS mixed   $mixture: $count"
}
set ports [lsort -integer -decreasing -stride 2 -index 1 $port_starts]
puts "CENSUS register endpoints fed from a port: [dict size $port_starts] ports start their worst hold paths"
foreach {port count} [lrange $ports 0 15] {
  puts "CENSUS   port $port: $count endpoints"
}
dict for {master count} $register_starts {
  puts "CENSUS register endpoints whose worst hold path starts at $master: $count"
}
