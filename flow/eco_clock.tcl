source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# CLOCK ECO ON THE ROUTED LAYOUT
# Three faults of the tree show only on extracted wires. Leaves whose buffer
# copy stands 40 to 60 um from its flops go over the 60 ps clock slew limit
# at TT. A few flops hang on short branches and arrive over 50 ps before the
# mean, which breaks the port skew limit for those on port paths. A gate
# whose enable comes from a port can miss setup. All are mended here, before
# setup and hold are repaired, since all move clock arrivals. The first
# session extracts the routed layout and lists the early flops and late
# enables at SS; the second reads clock slew at TT and lists and makes the
# edits, which the ECO's last session routes.
set step $::env(ECO_STEP)
set spef $build/5_2_eco_clock_input.spef
set early_file $build/reports/5_2_eco_clock_early.txt
set edit_file $build/reports/5_2_eco_clock_edits.txt
set slew_limit 60.0
set early_limit 50.0
set stage_delay 30.0

read_db $build/5_2_detail_route.odb

proc flop_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $::macro_masters} {
      lappend pins $pin
    }
  }
  return $pins
}

# EARLY FLOPS
# A flop more than 50 ps before the mean arrival at SS gets a chain of
# BUFx4 beside it, one for each 30 ps by which it is more than 20 ps early,
# at most three. Sign-off measures port skew from the mean over every flop,
# so that mean is taken here too; this session reads each flop about 5 ps
# earlier against it than sign-off does. A lower limit would move many flops
# that are on no port path.
if {$step eq "arrivals"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  load_corner SS
  read_spef $spef
  set_case_analysis 0 [get_ports scan_en]
  set arrivals {}
  foreach pin [flop_clock_pins] {
    lappend arrivals [list [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
  set handle [open $early_file w]
  foreach item $arrivals {
    lassign $item iterm time
    set early [expr {$mean - $time}]
    if {$early > $early_limit} {
      set stages [expr {min(3, int(ceil(($early - 20.0) / $stage_delay)))}]
      puts $handle [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $stages [format %.1f $early]]
    }
  }

  # LATE ENABLES
  # A clock gate is clocked about 200 ps before its flops, so an enable
  # that comes from a port has the least time of any path. A gate whose
  # enable misses setup at SS by more than the 10 ps that the ECO's
  # threshold swaps can give gets BUFx4 stages at its clock input, one for
  # each 30 ps up to 5 ps of slack and at most two. It gets fewer where its
  # latest flop would then stand over 50 ps after the mean, the port skew
  # limit. Flops that end between 47 and 50 ps go back to the trim stage.
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {$slack >= -10.0} continue
    set latest 0.0
    set frontier [list [[$inst findITerm GCLK] getNet]]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set load [$iterm getInst]
          if {[string match BUF* [[$load getMaster] getName]]} {
            lappend next [[$load findITerm Y] getNet]
          } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            set latest [expr {max($latest, [get_property [get_pins [$load getName]/CLK] arrival_max_rise])}]
          }
        }
      }
      set frontier $next
    }
    set stages [expr {min(2, int(ceil((5.0 - $slack) / $stage_delay)))}]
    while {$stages > 0 && $latest + $stages * $stage_delay > $mean + 50.0} {
      incr stages -1
    }
    puts [format "ECO clock: %s enable slack %.1f ps, latest flop %.1f ps after the mean, %d stages" \
      [$inst getName] $slack [expr {$latest - $mean}] $stages]
    if {$stages > 0} {
      puts $handle [list [$inst getName] CLK $stages [format %.1f $slack]]
    }
  }
  close $handle
  puts [format "ECO clock: mean arrival %.1f ps at SS over %d flops" $mean [llength $arrivals]]
  exit
}

load_corner TT
read_spef $spef
set_case_analysis 0 [get_ports scan_en]

proc load_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set edits {}
proc edit {iterms stages reason} {
  global edits
  lappend edits [list $stages {*}[load_centre $iterms] [lmap iterm $iterms {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  puts "ECO clock: $reason, [llength $iterms] loads of [[[lindex $iterms 0] getNet] getName] behind $stages BUFx4"
}

# Early flops, grouped by the net that clocks them.
set handle [open $early_file]
set early_groups {}
set early_pins {}
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} continue
  lassign $line name pin stages
  set iterm [[[block] findInst $name] findITerm $pin]
  dict lappend early_groups [list [[$iterm getNet] getName] $stages] $iterm
  dict set early_pins $iterm 1
}
close $handle
dict for {key iterms} $early_groups {
  edit $iterms [lindex $key 1] early
}

# WIDE LEAVES
# On a net with a clock pin over the limit at TT, the loads that read over
# half the worst slew move to a new BUFx4 at their middle. That adds a stage
# for them, which the hold repair after this stage accounts for.
set wide {}
foreach pin [flop_clock_pins] {
  if {[get_property $pin slew_max] > $slew_limit} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set wide [$net getName] $net
  }
}
dict for {name net} $wide {
  set slews {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $early_pins $iterm]} continue
    lappend slews [list $iterm [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]]
  }
  set worst [tcl::mathfunc::max {*}[lmap item $slews {lindex $item 1}]]
  edit [lmap item $slews {expr {[lindex $item 1] > max(30.0, $worst / 2) ? [lindex $item 0] : [continue]}}] 1 \
    [format "slew %.1f ps" $worst]
}

set handle [open $edit_file w]
puts $handle [join $edits \n]
close $handle

# The edits are legalised here and made again, the same way, in the last
# session of the ECO, which routes them.
lassign [clock_edits $edit_file] new_insts changed_nets
global_connect
eco_legalize $new_insts
destroy_wires $changed_nets
puts "ECO clock: [dict size $early_groups] groups of early flops, [dict size $wide] wide leaves, [llength $new_insts] buffers added"
write_stage 5_2_eco_clock
