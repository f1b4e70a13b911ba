# Writes the die, the macros and the placed cells of a database as boxes in
# nanometres, for scripts/layout_picture.py.
set database $::env(PICTURE_DB)
set output $::env(PICTURE_BOXES)

read_db $database
set block [ord::get_db_block]
set out [open $output w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" [$master getName]] || [$master isFiller]} {
    continue
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
