"""Floorplan picture in KLayout."""
import sys

import pya

# Read the shapes that flow/draw_floorplan.tcl took from the placed database
# (klayout -b -rd shapes=FILE -rd out=PNG -r scripts/draw_floorplan.py)
shapes = globals().get("shapes")
out = globals().get("out")
if not shapes or not out:
    print("draw_floorplan: give -rd shapes=FILE -rd out=PNG")
    sys.exit(1)
print(f"draw_floorplan: reading {shapes}")

# One layer for each kind of shape, drawn bottom to top
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("kpf_floorplan")
kinds = {
    "die": (0, 0x000000, 1),
    "core": (1, 0xf4f4f4, 0),
    "cell": (2, 0x8fb8de, 0),
    "macro": (3, 0x3b5b7a, 0),
    "pin_edge": (4, 0xe8481c, 0),
    "reserved": (5, 0xf0a020, 5),
    "pin": (6, 0xd01010, 0),
}
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in kinds.items()}

for line in open(shapes):
    words = line.split()
    kind = words[0]
    if kind not in layers:
        print(f"draw_floorplan: unknown shape line {line!r}")
        sys.exit(1)
    x0, y0, x1, y1 = (int(word) for word in words[1:5])
    top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))
    if kind == "macro":
        # Mark the pin edge with a 1 um bar
        if words[5] == "west":
            bar = pya.Box(x0, y0, x0 + 1000, y1)
        else:
            bar = pya.Box(x1 - 1000, y0, x1, y1)
        top.shapes(layers["pin_edge"]).insert(bar)
    if kind == "pin":
        # Pins are 24 nm wide: draw them large enough to see
        centre = pya.Point((x0 + x1) // 2, (y0 + y1) // 2)
        top.shapes(layers[kind]).insert(pya.Box(centre.x - 300, centre.y - 300, centre.x + 300, centre.y + 300))

# Render
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (number, colour, pattern) in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour if kind != "core" else 0x606060
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 800, 670)
print(f"draw_floorplan: wrote {out}")
