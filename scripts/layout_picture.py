import sys

import klayout.db as db
import klayout.lay as lay

# USAGE: layout_picture.py BOXES.txt OUT.png [WIDTH]
boxes_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# BOXES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dtc")
layers = {
    "die": layout.layer(1, 0),
    "cell": layout.layer(2, 0),
    "macro": layout.layer(3, 0),
}
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (int(value) for value in numbers)
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()

styles = {
    (1, 0): (0x202020, 1, 2),
    (2, 0): (0x5b8bd0, 0, 0),
    (3, 0): (0x404040, 2, 1),
}
for (layer, datatype), (colour, dither, frame_width) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.width = frame_width
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
height = int(width * 2 / 3)
view.save_image(picture_path, width, height)
print(f"wrote {picture_path}")
