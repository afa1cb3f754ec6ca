import argparse
import os
import sys
import time

import klayout.db as db
import klayout.lay as lay

METALS = [
    ("Metal1", 8, "#3f7fff"), ("Metal2", 10, "#ff3f3f"), ("Metal3", 30, "#2fbf2f"), ("Metal4", 50, "#bf7f00"),
    ("Metal5", 67, "#bf3fbf"), ("TopMetal1", 126, "#ffbf3f"), ("TopMetal2", 134, "#7f7f7f"),
]

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("image")
parser.add_argument("--layer-properties",
                    default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
parser.add_argument("--size", type=int, default=1600)
parser.add_argument("--levels", type=int, default=0, help="hierarchy levels to draw, 0 for all")
parser.add_argument("--marks", help="cells to mark, a line each: name and box in um")
arguments = parser.parse_args()

if not os.path.isfile(arguments.gds) or os.path.getsize(arguments.gds) == 0:
    sys.exit(f"draw_layout: {arguments.gds} is missing or empty")

start = time.time()
view = lay.LayoutView()
index = view.load_layout(arguments.gds, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
if top is None or top.bbox().empty():
    sys.exit(f"draw_layout: {arguments.gds} has no top cell with shapes")
loaded = time.time() - start

# kit colours when its file loads, with fill (datatype 22) and every other layer hidden
colours = {}
try:
    view.load_layer_props(arguments.layer_properties)
    origin = os.path.basename(arguments.layer_properties)
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        drawn = [name for name, number, _ in METALS if (node.source_layer, node.source_datatype) == (number, 0)]
        node.visible = bool(drawn)
        if drawn:
            colours[drawn[0]] = node.eff_fill_color(True)
        iterator.next()
except RuntimeError as error:
    print(f"draw_layout: {arguments.layer_properties} not used ({error})")
if len(colours) < len(METALS):
    view.clear_layers()
    origin = "own colours"
    colours = {}
    for name, number, colour in METALS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = node.frame_color = colours[name] = int(colour[1:], 16)
        node.dither_pattern = 2
        view.insert_layer(view.end_layers(), node)

# title and layer key above the die, in pixels of the finished image
die = top.bbox()
pixel = die.height() / arguments.size
generator = db.TextGenerator.default_generator()
text = layout.layer(1000, 0)
top.shapes(text).insert(
    generator.text(f"{top.name} layout ({os.path.basename(arguments.gds)}), metal fill hidden, {origin}", layout.dbu,
                   26 * pixel * layout.dbu / generator.dheight()).moved(die.left, int(die.top + 70 * pixel)))
x = die.left
for number, (name, _, _) in enumerate(METALS):
    swatch = db.Box(int(x), int(die.top + 20 * pixel), int(x + 30 * pixel), int(die.top + 50 * pixel))
    top.shapes(layout.layer(1001 + number, 0)).insert(swatch)
    label = generator.text(name, layout.dbu, 20 * pixel * layout.dbu / generator.dheight())
    top.shapes(text).insert(label.moved(int(x + 40 * pixel), int(die.top + 26 * pixel)))
    x += 40 * pixel + label.bbox().width() + 40 * pixel
    node = lay.LayerPropertiesNode()
    node.source = f"{1001 + number}/0@{index + 1}"
    node.fill_color = node.frame_color = colours[name]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = f"1000/0@{index + 1}"
node.fill_color = node.frame_color = 0x000000
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)

# marked cells in red frames, each at least 16 pixels wide
if arguments.marks:
    marks = layout.layer(1010, 0)
    count = 0
    for line in open(arguments.marks):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"draw_layout: {arguments.marks}: unread line {line.strip()}")
        x0, y0, x1, y1 = (float(word) / layout.dbu for word in words[1:])
        grow = max(0.0, 16 * pixel - (x1 - x0)) / 2
        top.shapes(marks).insert(db.Box(int(x0 - grow), int(y0 - grow), int(x1 + grow), int(y1 + grow)))
        count += 1
    if count == 0:
        sys.exit(f"draw_layout: {arguments.marks} names no cell")
    node = lay.LayerPropertiesNode()
    node.source = f"1010/0@{index + 1}"
    node.frame_color = 0xff0000
    node.fill_color = 0xff0000
    node.dither_pattern = 1
    node.width = 3
    view.insert_layer(view.end_layers(), node)
    print(f"draw_layout: {count} cells marked")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
if arguments.levels:
    view.max_hier_levels = arguments.levels
else:
    view.max_hier()
frame = db.Box(die.left, die.bottom, die.right, int(die.top + 110 * pixel))
view.zoom_box(frame.to_dtype(layout.dbu))
start = time.time()
view.save_image(arguments.image, arguments.size, round(frame.height() / pixel))
drawn = time.time() - start
print(f"draw_layout: {arguments.gds} read in {loaded:.1f} s, drawn in {drawn:.1f} s, "
      f"{os.path.getsize(arguments.image) / 1e6:.2f} MB, {origin}")
