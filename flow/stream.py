import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD_DIR"]
output = os.path.join(build, "6_final.gds")

# LEF AND DEF
# The platform's .lyt names only the technology LEF, from the flow folder,
# so the DEF is read from there. Read from anywhere else, the LEF is missed
# and the signal vias are lost with only a warning. The cell LEFs give each
# master its size: without them the reader makes empty cells, and every
# mirrored instance lands one row height off.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
os.chdir(os.environ["FLOW_HOME"])
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
macro_lefs = [os.path.join(platform, "lef", f"{name}.lef")
              for name in ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32")]
config.lef_files = list(config.lef_files) + cell_lefs + macro_lefs
for path in config.lef_files:
    if not os.path.exists(path):
        sys.exit(f"STREAM ERROR {path} is not found from {os.getcwd()}")
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top = layout.cell("dtc")

# CELL LAYOUTS
# The LEF shapes of every cell but the vias are replaced by the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavor in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell("dtc").copy_tree(top)

# CHECKS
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
# Mirrored rows are where a master without its LEF size lands off its row,
# so the first mirrored and upright cells of the DEF are looked up.
placed = set()
for instance in result.top_cell().each_inst():
    transform = instance.dcplx_trans
    placed.add((result.cell(instance.cell_index).name, round(transform.disp.x * 1000), round(transform.disp.y * 1000),
                transform.is_mirror()))
component = re.compile(r"^\s*- \S+ (\S+_ASAP7_75t_\w+) .*PLACED \( (\d+) (\d+) \) (N|FS) ;")
checked = 0
with open(os.path.join(build, "6_final.def")) as handle:
    for line in handle:
        match = component.match(line)
        if not match:
            continue
        master, x, y, orientation = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        mirrored = orientation == "FS"
        if (master, x, y + 270 * mirrored, mirrored) not in placed:
            print(f"STREAM ERROR {master} placed {orientation} at ({x}, {y}) is not there in the GDS")
            errors += 1
            break
        checked += 1
        if checked == 2000:
            break
if checked == 0 and not errors:
    print("STREAM ERROR no placed cell of the DEF was checked")
    errors += 1
if errors:
    sys.exit(f"STREAM {errors} errors")
result.write(output)
print(f"STREAM wrote {output}")
