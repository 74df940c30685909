# Layout image of a placed level

import colorsys
import os
import sys

import pya

build = os.environ["NPD_IMAGE_DIR"]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                                     "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef")]
tile_lef = os.path.join(os.path.dirname(build), "npd_tile", "views", "npd_tile.lef")
if os.path.exists(tile_lef) and build.endswith("npd_top"):
    lefs.append(tile_lef)

# Read the placed DEF
print(f"== reading {build}/5_place.def", flush=True)
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(f"{build}/5_place.def", options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# Add each unit's cells as filled boxes on a layer of its own, flops darker
units = {}
with open(f"{build}/5_place.units.txt") as handle:
    for line in handle:
        unit, x0, y0, x1, y1, flop = line.split()
        units.setdefault(unit, []).append((int(x0), int(y0), int(x1), int(y1), flop == "1"))
if not units:
    sys.exit("layout_image.py: no cells in the unit list")
scale = layout.dbu * 1000.0
names = sorted(units)
for index, unit in enumerate(names):
    for flop in (False, True):
        layer = layout.layer(pya.LayerInfo(200 + 2 * index + flop, 0, f"{unit}{' flops' if flop else ''}"))
        for x0, y0, x1, y1, is_flop in units[unit]:
            if is_flop == flop:
                top.shapes(layer).insert(pya.Box(int(x0 / scale), int(y0 / scale), int(x1 / scale), int(y1 / scale)))

# Show the units, the M5/M6 straps and the reserved M6 bands only
view.clear_layers()
for index, unit in enumerate(names):
    hue = index / max(1, len(names))
    for flop in (False, True):
        red, green, blue = colorsys.hsv_to_rgb(hue, 0.8, 0.55 if flop else 0.95)
        node = pya.LayerPropertiesNode()
        node.source = f"{200 + 2 * index + flop}/0@1"
        node.fill_color = node.frame_color = (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
for source, color, pattern in (("M6.BLK", 0x000000, 5), ("M5", 0x3050ff, 1), ("M6", 0x808080, 1), ("OUTLINE", 0x404040, 1)):
    for info in layout.layer_infos():
        if info.name == source:
            node = pya.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = node.frame_color = color
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
image = f"{build}/5_place.png"
box = top.bbox()
width = 900
height = max(200, int(width * box.height() / max(1, box.width())))
view.save_image(image, width, height)
print(f"== {image}, {os.path.getsize(image)} bytes; units in hue order: {', '.join(names)}")
