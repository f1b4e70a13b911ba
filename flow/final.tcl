source [file join [file dirname [info script]] common.tcl]

read_db $build/5_3_fill.odb

# FINAL DATABASE
global_connect
check_supplies
write_stage 6_final
write_def $build/6_final.def

# EXTRACTION
# The database and the DEF are written first, because extract_parasitics
# drops the router's patches. The platform's rules hold a single RC set, so
# one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $build/6_final.spef
write_spef $build/6_final.spef
if {![file exists $build/6_final.spef] || [file size $build/6_final.spef] == 0} {
  stop "extraction wrote no SPEF"
}

# GDS
# The platform's .lyt names its technology LEF from the flow folder, so the
# DEF is read with paths relative to that folder. Read from anywhere else,
# the LEF is missed and the signal vias are lost with only a warning.
set stream {
import os
import re
import klayout.db as db

tech = db.Technology()
tech.load(os.environ["STREAM_LYT"])
options = tech.load_layout_options
options.lefdef_config.paths_relative_to_cwd = True
os.chdir(os.environ["FLOW_HOME"])
for path in options.lefdef_config.lef_files:
    if not os.path.exists(path):
        raise SystemExit(f"STREAM ERROR {path} from the .lyt is not found from {os.getcwd()}")

layout = db.Layout()
layout.read(os.environ["STREAM_DEF"], options)
top = layout.cell("dtc")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["STREAM_GDS"].split():
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell("dtc").copy_tree(top)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"STREAM ERROR cell {cell.name} has no layout")
        errors += 1
for name, number in (("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65)):
    index = result.find_layer(number, 0)
    if index is None or result.top_cell().begin_shapes_rec(index).at_end():
        print(f"STREAM ERROR no {name} shapes, the vias were lost")
        errors += 1
result.write(os.environ["STREAM_OUT"])
print(f"STREAM wrote {os.environ['STREAM_OUT']} with {errors} errors")
raise SystemExit(1 if errors else 0)
}
set ::env(STREAM_LYT) $platform/KLayout/asap7.lyt
set ::env(STREAM_DEF) $build/6_final.def
set ::env(STREAM_OUT) $build/6_final.gds
set ::env(STREAM_GDS) [join [lmap flavor {L R SL} {string cat $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds}]]
if {[catch {exec $::env(PYTHON_EXE) - << $stream 2>@1} output]} {
  puts $output
  file delete $build/6_final.gds
  stop "GDS streaming failed"
}
puts $output
