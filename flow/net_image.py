# Routed top picture by net class

import os
import re

import pya

def_path = os.environ["NPD_DEF"]
image = os.environ["NPD_IMAGE"]
size = int(os.environ.get("NPD_IMAGE_SIZE", "800"))

# Read the outline, the blocks and the routed nets
# Only what the picture draws is kept: the die, the rows, the tile and SRAM
# instances, and the wire segments of every net by layer.
with open(def_path) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) ", text, re.M)]
if not rows:
    raise SystemExit(f"FAIL no rows in {def_path}")

sizes = {"npd_tile": (75600, 75600), "fakeram_256x128": (16720, 84000), "fakeram_256x64": (16720, 42000)}
blocks = []
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
for name, master, x, y in re.findall(r"- (\S+) (npd_tile|fakeram_256x\d+) .*?\( (-?\d+) (-?\d+) \)", components):
    blocks.append((master, int(x), int(y)))
if sum(1 for block in blocks if block[0] == "npd_tile") != 16:
    raise SystemExit(f"FAIL {def_path} does not place 16 tiles")

nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
segments = {"clock": [], "over": []}
point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
for entry in nets.split(";")[:-1]:
    header = entry.split(None, 2)
    if len(header) < 2 or header[0] != "-":
        continue
    name = header[1]
    kind = "clock" if name.startswith(("tile_clock", "tile_clk")) else "over"
    for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        words = part.split()
        layer = words[0]
        if kind == "over" and layer != "M7":
            continue
        last = None
        for x, y in point.findall(part):
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                segments[kind].append((last, (x, y)))
            else:
                x, y = int(x), int(y)
            last = (x, y)
if not segments["clock"]:
    raise SystemExit(f"FAIL no tile clock wires in {def_path}")

# Draw each class on a layer of its own
# Wires are widened so that they read at the picture's size.
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("npd_top")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ["die", "strip", "tile", "sram", "over", "clock"], start=1)}
top.shapes(layers["die"]).insert(pya.Box(*die))
strip_top = max(y for x, y in rows) + 270
top.shapes(layers["strip"]).insert(pya.Box(min(x for x, y in rows), min(y for x, y in rows), die[2] - 1080, strip_top))
for master, x, y in blocks:
    width, height = sizes[master]
    top.shapes(layers["tile" if master == "npd_tile" else "sram"]).insert(pya.Box(x, y, x + width, y + height))
widths = {"over": 80, "clock": 1200}
for kind, found in segments.items():
    for start, end in found:
        top.shapes(layers[kind]).insert(pya.Path([pya.Point(*start), pya.Point(*end)], widths[kind]))

# Render the picture
# The view reads the drawing back from a scratch GDS beside the picture.
scratch = image + ".gds"
layout.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
styles = {1: (0x000000, 0xffffff), 2: (0x909090, 0xe8e8e8), 3: (0x806020, 0xf4e8c8),
          4: (0x404080, 0xb0b0d8), 5: (0x9cc0e4, 0x9cc0e4), 6: (0xd02020, 0xd02020)}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    number = props.source_layer
    if number in styles:
        props.frame_color, props.fill_color = styles[number]
        props.dither_pattern = 0
    view.set_layer_properties(iterator, props)
    iterator.next()
view.zoom_fit()
view.save_image(image, size, size)
os.remove(scratch)
print(f"== {image}: {len(segments['clock'])} tile clock and {len(segments['over'])} M7 signal segments, "
      f"{os.path.getsize(image)} bytes", flush=True)
