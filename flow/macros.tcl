source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_floorplan

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set site_width 0.054

proc on_sites {value} {
  global site_width
  return [expr {$site_width * round($value / $site_width)}]
}

proc master_width {name} {
  return [microns [[[ord::get_db] findMaster $name] getWidth]]
}

proc master_height {name} {
  return [microns [[[ord::get_db] findMaster $name] getHeight]]
}

proc place_one {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "MACRO %-36s %-16s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    $orientation [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# CHANNELS
# Every macro pin is on the west edge (M4). R0 keeps the pins west, MY turns
# them east. Channels are wide enough for a tapped row segment of 15 um
# between the 2 um row halos.
set halo 2.0
set intake_width [on_sites [expr {max(16.2, 0.11 * $core_width)}]]
set evict_channel 19.44
set decoder_channel 30.24
set meta_channel 19.44

# FILL STAGING
# The two fill staging macros stand in the south-west corner and face one
# channel that holds the staging control and the decoder. The first is flush
# with the west edge, so the dc_fill pins sit above it.
set fill [macro_instances fakeram7_64x256]
if {[llength $fill] != 2} {
  stop "expected two fakeram7_64x256, found [llength $fill]"
}
set fill_width [master_width fakeram7_64x256]
place_one [lindex $fill 0] $core_x0 $core_y0 MY
place_one [lindex $fill 1] [expr {$core_x0 + $fill_width + $decoder_channel}] $core_y0 R0

# EVICTION STAGING
# Three macros against the north edge, east of the intake, each with its pins
# facing the channel on its west.
set evict [macro_instances fakeram_256x128]
if {[llength $evict] != 3} {
  stop "expected three fakeram_256x128, found [llength $evict]"
}
set evict_width [master_width fakeram_256x128]
set evict_height [master_height fakeram_256x128]
set x [expr {$core_x0 + $intake_width}]
foreach inst $evict {
  place_one $inst $x [expr {$core_y1 - $evict_height}] R0
  set x [expr {$x + $evict_width + $evict_channel}]
}

# METADATA AND TAGS
# The code and tag macros share the north-east corner and face the channel
# between them, where the metadata cache logic sits. The tag macro is flush
# with the east edge.
set codes [macro_instances fakeram_256x64]
set tags [macro_instances fakeram7_256x32]
if {[llength $codes] != 1 || [llength $tags] != 1} {
  stop "expected one fakeram_256x64 and one fakeram7_256x32"
}
set tag_width [master_width fakeram7_256x32]
set code_width [master_width fakeram_256x64]
set corner_height [master_height fakeram7_256x32]
place_one [lindex $tags 0] [expr {$core_x1 - $tag_width}] [expr {$core_y1 - $corner_height}] R0
place_one [lindex $codes 0] [expr {$core_x1 - $tag_width - $meta_channel - $code_width}] [expr {$core_y1 - $corner_height}] MY

# LEGALITY
check_macros

# TAPS
# Rows are cut around each macro with a 2 um halo, and every row segment ends
# in taps. Inside a row the taps stand 50 um apart, offset by 25 um in
# neighbouring rows, so a cell is at most about 12.5 um from a tap along each
# of its wells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

set taps 0
set taps_by_row [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
    lassign [$inst getLocation] tap_x tap_y
    dict lappend taps_by_row $tap_y $tap_x
  }
}
set untapped 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach tap_x [dict get $taps_by_row [$box yMin]] {
      if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr untapped
  }
}
puts "TAPS $taps tap cells in [llength [[block] getRows]] row segments, $untapped segments without a tap"
if {$untapped} {
  stop "$untapped row segments have no tap"
}

write_stage 2_2_macros
