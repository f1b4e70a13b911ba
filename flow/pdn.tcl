source [file join [file dirname [info script]] common.tcl]

load_stage 2_3_pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows. Straps climb through the signal layers on
# M5, M6 and M7, and a mesh on M8 and M9 spreads the supply. The M9 straps
# are the block's supply pins.
# M5 is at 7.2 um rather than 10.8 um to shorten the rail run to each M2-M5
# stack, which dominates the drop in the dense rows and in the macro channels.
# M8 shares the M6 pitch, and each M8 pair straddles an M6 pair, so M7 only
# carries current about 1.4 um between them. With this offset the first VSS
# strap hangs 0.7 um below the core into the die margin, and the last VDD
# strap covers the north edge rows.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 7.2 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 0.096
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays between these straps break the cut spacing rules (V6 and
# V8), so the cuts are spread to a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Each macro's VDD and VSS pins are M4 stripes. The macro grid adds its own
# M5 straps at a pitch that lands both nets on the narrowest macro (8.36 um),
# joined to the core's M6 straps above.
define_pdn_grid -name macros -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# SUPPLY CHECKS
check_supplies

write_stage 2_4_pdn
