source [file join [file dirname [info script]] .. flow timing.tcl]

# DELAY CELL ON A LONG PATH
# An HB4xp67 goes at the register input with the least SS setup slack on
# the repaired tree, and is listed as a cell of the FF session, so the
# confirming session must find an endpoint that hold repair took below its
# setup.
read_db $::env(CHECK_DB)
load_corner SS
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set endpoint ""
set worst inf
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < $worst} {
    set endpoint $pin
    set worst $slack
  }
}
if {$endpoint eq ""} {
  stop "no register input has a setup slack"
}
set name [get_full_name $endpoint]
insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [get_nets -of_objects $endpoint] -load_pins [list $endpoint] \
  -buffer_name hold_broken -net_name hold_broken_net
set cell [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"]]]
puts "BREAK HB4xp67 $cell at $name, $worst ps of setup before"
write_db $::env(BROKEN_DB)
set handle [open $::env(BROKEN_CELLS) w]
puts $handle $cell
close $handle
