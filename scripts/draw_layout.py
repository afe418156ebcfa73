"""Routed layout picture in KLayout."""
import sys

import pya

# Draw the final GDS with the kit's layer colours
# (klayout -b -rd gds=FILE -rd lyp=FILE -rd out=PNG -r scripts/draw_layout.py)
gds = globals().get("gds")
lyp = globals().get("lyp")
out = globals().get("out")
if not gds or not lyp or not out:
    print("draw_layout: give -rd gds=FILE -rd lyp=FILE -rd out=PNG")
    sys.exit(1)
print(f"draw_layout: reading {gds}")

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# Show only the drawn routing metals M2 to M7, so that the wiring shows
# in saturated colours on black, one a layer, so that the layers can be told apart
colours = {"M2": 0x3060FF, "M3": 0x20C040, "M4": 0xE03030, "M5": 0xE0C020, "M6": 0xD040D0, "M7": 0x20D0D0}
for layer in view.each_layer():
    words = layer.name.split()
    metal = words[3] if len(words) >= 4 else ""
    layer.visible = metal in colours and words[4:5] == ["drawing"]
    if layer.visible:
        layer.fill_color = colours[metal]
        layer.frame_color = colours[metal]
        layer.dither_pattern = 0
        layer.transparent = False

view.save_image(out, 1200, 1000)
print(f"draw_layout: wrote {out}")
