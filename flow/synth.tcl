yosys -import

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set lib_dir $platform/lib/NLDM

# LIBRARIES
# ABC loses the inverters and stops with status B when the INVBUF library
# comes first, so SIMPLE leads.
set gate_libs {}
foreach group {SIMPLE_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
  lappend gate_libs $lib_dir/asap7sc7p5t_$group.lib.gz
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set std_libs [concat $gate_libs [list $flop_lib]]
set macro_names {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32}

set liberty_args {}
foreach lib $std_libs {
  lappend liberty_args -liberty $lib
}
set gate_liberty_args {}
foreach lib $gate_libs {
  lappend gate_liberty_args -liberty $lib
}

# The platform bars the fractional drive strengths. DFFHQx4 has no scan twin,
# so every flop must map to DFFHQN, which scan_swap turns into SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach lib $std_libs {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}
foreach macro $macro_names {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib_dir/$macro.lib
}

# ELABORATION
set blackbox_args {}
foreach macro $macro_names {
  lappend blackbox_args --blackboxed-module $macro
}
read_slang -D SYNTHESIS --top dtc --ignore-assertions {*}$blackbox_args {*}$::env(DTC_FILES)
hierarchy -check -top dtc

# GENERIC SYNTHESIS
# The hierarchy stays until the registers are named, so that each flop is
# called after the register bit that it holds in its own module (for example
# u_reset_sync.stage2_reg). Equivalence checking matches registers by name.
synth -top dtc -noabc
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
flatten
opt -purge

# FLOP AND GATE MAPPING
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set clock_period 1000
set abc_script [file dirname [info script]]/abc_delay.script
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_L\nset_load 3.898"
close $constraints
abc -D $clock_period -script $abc_script -constr $build/abc.constr {*}$gate_liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# REPORTS
tee -o $build/synth_check.txt check
tee -o $build/synth_stat.txt stat {*}$liberty_args

# Flops, clock gates and buffers are counted from the statistics above.
set handle [open $build/synth_stat.txt]
set statistics [read $handle]
close $handle
set counts [dict create flops 0 clock_gates 0 buffers 0 inverters 0]
foreach {line count area cell} [regexp -all -inline -line {^\s+(\d+)\s+([-\d.E+]+)\s+(\S+_ASAP7_75t_\w+)$} $statistics] {
  switch -glob $cell {
    DFF* { dict incr counts flops $count }
    ICG* { dict incr counts clock_gates $count }
    BUF* { dict incr counts buffers $count }
    INV* { dict incr counts inverters $count }
  }
}
set handle [open $build/synth_stat.txt a]
dict for {kind count} $counts {
  puts $handle "$kind $count"
}
close $handle
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
