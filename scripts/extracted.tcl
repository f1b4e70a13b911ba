# EXTRACTED PARASITICS
# Reads a SPEF and stops unless every driver that has a load is annotated.
# Returns the number of drivers left out, all of them without loads.
proc read_extracted {spef} {
  if {[catch {read_spef $spef} message]} {
    stop "read_spef cannot read $spef: $message"
  }
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    stop "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
      }
      continue
    }
    set port [[block] findBTerm $name]
    if {$port eq "NULL"} {
      stop "report_parasitic_annotation lists '$name', which is no pin or port"
    }
    if {[$port getNet] ne "NULL" && [llength [lsearch -all -inline [lmap iterm [[$port getNet] getITerms] {$iterm isInputSignal}] 1]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    stop "[llength $loaded] drivers with loads have no parasitics in $spef: [lrange $loaded 0 4]"
  }
  return $unannotated
}
