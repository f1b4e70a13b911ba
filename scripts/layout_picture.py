import os
import sys

import klayout.db as db
import klayout.lay as lay

# USAGE: layout_picture.py LAYOUT.(def|gds) OUT.png [WIDTH]
layout_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
for macro in ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32"):
    lef_files.append(f"{platform}/lef/{macro}.lef")

# LOAD
options = db.LoadLayoutOptions()
if layout_path.endswith(".def"):
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_path, options, True)
view.max_hier()
view.zoom_fit()

# LAYERS
# Cell and macro outlines only, with the signal wiring of M5 and M6 when the
# layout is routed; rails and the power mesh would hide the floorplan.
colours = {"OUTLINE": 0x6080a0, "M5": 0xc04040, "M6": 0x40a040}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source_name if hasattr(props, "source_name") else ""
    source = props.source
    shown = False
    for key, colour in colours.items():
        if source.startswith(key) or name.startswith(key):
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 1 if key == "OUTLINE" else 0
            props.width = 0
            shown = True
    props.visible = shown
    view.set_layer_properties(layer, props)
    layer.next()

height = int(width * 2 / 3)
view.save_image(picture_path, width, height)
print(f"wrote {picture_path}")
