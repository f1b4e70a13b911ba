source [file join [file dirname [info script]] common.tcl]

load_stage 2_4_pdn

# SCAN FLOPS
# scan_replace crashes on ASAP7, so the swap is done in the database. Each
# DFFHQNx<n> becomes SDFHx<n> with the same D, CLK and QN nets, and SE on
# scan_en. SI stays open until the chains are stitched after placement. The
# two reset synchronizer flops have an asynchronous reset and no scan twin,
# so they stay as they are.
set db [ord::get_db]
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  stop "no scan_en net"
}

set swapped 0
set skipped {}
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} continue
  if {![is_flop_to_swap $inst]} {
    lappend skipped "[$inst getName] ($master_name)"
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> strength flavor]} {
    stop "no scan twin for $master_name"
  }
  set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    stop "SDFHx${strength}_ASAP7_75t_$flavor is not in the library"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set power {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      lappend power [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create [block] $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  foreach {pin net} $power {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "SCAN swapped $swapped flops to SDFH"
foreach name $skipped {
  puts "SCAN kept $name"
}
if {[llength $skipped] != 2} {
  stop "expected to keep the two reset synchronizer flops, kept [llength $skipped]"
}

global_connect
write_stage 3_1_scan_swap
