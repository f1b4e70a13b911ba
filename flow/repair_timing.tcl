source [file join [file dirname [info script]] timing.tcl]

# SESSIONS
# Setup and hold are repaired at SS first, then hold at FF and at TT, each
# corner in a session of its own.
set corner $::env(REPAIR_CORNER)
set stages {SS {4_1_cts 4_2_repair_SS} FF {4_2_repair_SS 4_2_repair_FF} TT {4_2_repair_FF 4_2_repair}}
lassign [dict get $stages $corner] input output
read_db $build/$input.odb
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
load_corner $corner
file mkdir $build/reports

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_slack "REPAIR $corner before repair"

# SETUP
# Scan shift runs at 200 MHz, so setup is repaired with scan_en held low.
# SLVT cells are allowed here, and their share is held to 32% below.
if {$corner eq "SS"} {
  repair_design -slew_margin 20
  repair_timing -setup -repair_tns 100 -verbose
  report_slack "REPAIR SS setup repair"
}

# CLOCK GATE ENABLES
# A clock gate sits near the top of the tree and is clocked about 180 ps
# before the flops that launch its enable. Each gate whose enable still
# misses after setup repair gets BUFx4 stages at its clock input, one for
# every 25 ps of the miss and at most four, which delays its flops by the
# same amount. Stages chosen at the tree, before repair, go on gates whose
# enables meet once repaired, and can clock a gate's port registers far
# later than the mean arrival that the port budgets count from.
proc insert_delay_chain {gate count} {
  global added
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set clock_pin [$gate findITerm CLK]
  set feed [$clock_pin getNet]
  $clock_pin disconnect
  lassign [$gate getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create [block] $master clkbuf_gate_$added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [block] clknet_gate_$added]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
    incr added
  }
  $clock_pin connect $feed
}

if {$corner eq "SS"} {
  set late_gates {}
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {$slack < 0} {
      lappend late_gates [list $inst [expr {min(4, int(ceil(-$slack / 25.0)))}]]
    }
  }
  set added 0
  foreach item $late_gates {
    insert_delay_chain {*}$item
  }
  puts "REPAIR $added delay buffers at the clock inputs of [llength $late_gates] gates with late enables"
  if {$added} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -verbose
    report_slack "REPAIR SS setup repair after the delay stages"
  }
}

# HOLD
# scan_en is left free, so the shift paths from QN to SI are repaired too.
# The margin covers the step from placement estimates to extracted wires.
# The platform bars the HB delay cells with the other fractional cells, but
# they are freed here, since hold repair with buffers alone stalls short of
# the margin.
unset_case_analysis [get_ports scan_en]
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -verbose

# LEGALIZATION
legalize "repair at $corner"

# REPORTS
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_slack "REPAIR $corner hold repair"
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $build/reports/4_2_repair_${corner}_setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $build/reports/4_2_repair_${corner}_hold.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $build/reports/4_2_repair_${corner}_setup.txt

# THRESHOLD VOLTAGE SHARE
set logic 0
set fast 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast
  }
}
set share [expr {100.0 * $fast / $logic}]
puts [format "REPAIR SLVT %d of %d cells (%.1f%%, limit 32%%)" $fast $logic $share]
if {$share > 32.0} {
  stop "SLVT share is over 32%"
}

write_stage $output
