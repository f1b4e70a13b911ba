# COPIES BY REGION
# A gate whose flops span several clock regions gets a copy in each region
# that holds at least min_part of them, so that every gate and its leaves
# sit within one region. Smaller parts join the nearest copy. A part over
# max_part flops is cut again, because a gate drives one leaf for every
# 12 flops and even ICGx5 is slow beyond about eight leaves.
set min_part 24
set max_part 96

proc nearest_part {parts point} {
  set best ""
  set best_distance inf
  dict for {key points} $parts {
    lassign [points_centre $points] x y
    set distance [expr {abs($x - [lindex $point 1]) + abs($y - [lindex $point 2])}]
    if {$distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}

set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [[block] getInsts] {expr {[is_clock_gate $inst] ? $inst : [continue]}}]]
set copies 0
set split_gates 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    stop "[$gate getName] drives no clock"
  }
  set by_region [dict create]
  foreach iterm [clock_loads $net] {
    if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
      stop "[$gate getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a flop's clock"
    }
    set point [sink_point $iterm]
    dict lappend by_region [clock_region {*}[lrange $point 1 2]] $point
  }

  set parts [dict create]
  set small {}
  dict for {region points} $by_region {
    if {[llength $points] >= $min_part} {
      dict set parts $region $points
    } else {
      lappend small {*}$points
    }
  }
  if {[dict size $parts] == 0} {
    dict set parts all $small
  } else {
    foreach point $small {
      dict lappend parts [nearest_part $parts $point] $point
    }
  }

  set pieces {}
  dict for {region points} $parts {
    lappend pieces {*}[split_points $points [expr {int(ceil(double([llength $points]) / $max_part))}]]
  }
  if {[llength $pieces] == 1} continue

  set pieces [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $pieces]
  incr split_gates
  set master [$gate getMaster]
  set index 0
  foreach piece [lrange $pieces 1 end] {
    incr index
    set copy [odb::dbInst_create [block] $master "[$gate getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create [block] "[$net getName]_copy$index"]
    $copy_net setSigType [$net getSigType]
    [$copy findITerm GCLK] connect $copy_net
    foreach point $piece {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at $copy {*}[points_centre $piece]
    incr copies
  }
  place_at $gate {*}[points_centre [lindex $pieces 0]]
}
puts "CLOCK GATES [llength $gates] gates, $split_gates of them copied, $copies copies"
global_connect
