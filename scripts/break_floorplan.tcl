# MOVED PIN
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
set y [expr {[$die yMax] / double($units) - 0.1}]
place_pin -pin_name dc_evict_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.2} -force_to_die_boundary
write_db $::env(BROKEN_DB)
