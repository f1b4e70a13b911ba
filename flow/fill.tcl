source [file join [file dirname [info script]] common.tcl]

set routed [expr {[info exists ::env(FILL_INPUT)] ? $::env(FILL_INPUT) : "5_2_detail_route"}]
read_db $build/$routed.odb

# FILL CELLS
# Plain fillers only. The decap cells carry M1 shapes of their own, which can
# break spacing to wires that were routed before them. The placer wants a
# filler of each threshold voltage in the rows, and the tap cells are RVT.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
utl::teeStringBegin
check_placement -verbose
set placement [utl::teeStringEnd]
if {[regexp {DPL-\d+} $placement]} {
  stop "check_placement failed after fill"
}

# SUPPLIES
global_connect
check_supplies

write_stage 5_3_fill
