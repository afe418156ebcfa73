"""Clock tree picture in KLayout."""
import sys

import pya

# Read the shapes that flow/draw_clocks.tcl took from the routed database
# (klayout -b -rd shapes=FILE -rd out=PNG -r scripts/draw_clocks.py)
shapes = globals().get("shapes")
out = globals().get("out")
if not shapes or not out:
    print("draw_clocks: give -rd shapes=FILE -rd out=PNG")
    sys.exit(1)
print(f"draw_clocks: reading {shapes}")

# One layer for each kind of shape, drawn bottom to top
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("kpf_clocks")
kinds = {
    "die": (0, 0x000000, 1),
    "macro": (1, 0xd8d8d8, 0),
    "leaf": (2, 0x9ab8d8, 0),
    "driver": (3, 0x2060c0, 0),
    "trunk_low": (4, 0xe02020, 0),
    "trunk_M6": (5, 0xc040c0, 0),
    "trunk_M7": (6, 0x10a0a0, 0),
}
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in kinds.items()}
counts = {kind: 0 for kind in kinds}

# Widen wires so that they show at the picture's scale
half_width = {"leaf": 150, "trunk": 450}
for line in open(shapes):
    words = line.split()
    kind = words[0]
    if kind in ("die", "macro", "driver"):
        x0, y0, x1, y1 = (int(word) for word in words[1:5])
        if kind == "driver":
            centre_x, centre_y = (x0 + x1) // 2, (y0 + y1) // 2
            x0, y0, x1, y1 = centre_x - 600, centre_y - 600, centre_x + 600, centre_y + 600
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))
        counts[kind] += 1
    elif kind in ("leaf", "trunk"):
        layer = words[1]
        x0, y0, x1, y1 = (int(word) for word in words[2:6])
        if kind == "trunk":
            target = f"trunk_{layer}" if layer in ("M6", "M7") else "trunk_low"
        else:
            target = "leaf"
        grow = half_width[kind]
        box = pya.Box(min(x0, x1) - grow, min(y0, y1) - grow, max(x0, x1) + grow, max(y0, y1) + grow)
        top.shapes(layers[target]).insert(box)
        counts[target] += 1
    else:
        print(f"draw_clocks: unknown shape line {line!r}")
        sys.exit(1)
print("draw_clocks: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
if counts["trunk_M6"] + counts["trunk_M7"] == 0 or counts["leaf"] == 0:
    print("draw_clocks: no trunk or leaf wires in the shapes")
    sys.exit(1)

# Render
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (number, colour, pattern) in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 1200, 1000)
print(f"draw_clocks: wrote {out}")
