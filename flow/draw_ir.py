import argparse
import csv
import os
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="voltage file written by analyze_power_grid -voltage_file")
parser.add_argument("image")
parser.add_argument("--supply", type=float, default=1.2, help="supply voltage in V")
parser.add_argument("--die", type=float, nargs=4, default=[0.0, 0.0, 2600.0, 2600.0], metavar=("X0", "Y0", "X1", "Y1"),
                    help="die outline in um")
parser.add_argument("--square", type=float, default=10.0, help="side of a map square in um")
parser.add_argument("--title", default="")
arguments = parser.parse_args()

if not os.path.isfile(arguments.voltages) or os.path.getsize(arguments.voltages) == 0:
    sys.exit(f"draw_ir: {arguments.voltages} is missing or empty")

# cell pin voltages
columns = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
xs, ys, volts = [], [], []
with open(arguments.voltages, newline="") as handle:
    reader = csv.reader(handle)
    header = next(reader, None)
    if header != columns:
        sys.exit(f"draw_ir: {arguments.voltages} header is {header}, expected {columns}")
    for number, row in enumerate(reader, 2):
        try:
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            volts.append(float(row[5]))
        except (IndexError, ValueError):
            sys.exit(f"draw_ir: {arguments.voltages} line {number} not understood: {','.join(row)}")
if not volts:
    sys.exit(f"draw_ir: {arguments.voltages} holds no cell pin")
xs, ys, volts = numpy.array(xs), numpy.array(ys), numpy.array(volts)

# a ground pin's voltage is its drop, a supply pin's drop is what it lacks of the supply
if volts.mean() > arguments.supply / 2:
    drops = arguments.supply - volts
    kind = "supply"
else:
    drops = volts
    kind = "ground"
percent = 100.0 * drops / arguments.supply

# worst pin of each square
x0, y0, x1, y1 = arguments.die
if (xs < x0).any() or (xs > x1).any() or (ys < y0).any() or (ys > y1).any():
    sys.exit(f"draw_ir: pins of {arguments.voltages} lie outside the die {arguments.die}")
square = arguments.square
columns_count = int(numpy.ceil((x1 - x0) / square))
rows_count = int(numpy.ceil((y1 - y0) / square))
column = numpy.minimum(((xs - x0) / square).astype(int), columns_count - 1)
row = numpy.minimum(((ys - y0) / square).astype(int), rows_count - 1)
worst = numpy.full(columns_count * rows_count, -1.0)
numpy.maximum.at(worst, row * columns_count + column, percent)
worst = worst.reshape(rows_count, columns_count)

# colour scale in percent of the supply, with the specification's 1.6% as a boundary
bounds = [0.0, 0.25, 0.5, 0.75, 1.0, 1.6, 2.4, 3.2, 4.0]
colours = ["#313695", "#4575b4", "#74add1", "#abd9e9", "#fee090", "#fdae61", "#f46d43", "#d73027", "#a50026"]
labels = [f"{low:g} - {high:g} %" for low, high in zip(bounds, bounds[1:])] + [f"> {bounds[-1]:g} %"]
bin_of = numpy.searchsorted(bounds, worst, side="right") - 1

view = lay.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("ir_drop")
unit = int(round(square / layout.dbu))
origin_x, origin_y = int(round(x0 / layout.dbu)), int(round(y0 / layout.dbu))
shapes = [db.Region() for _ in colours]
for r, c in zip(*(indices.tolist() for indices in numpy.nonzero(worst >= 0))):
    box = db.Box(origin_x + c * unit, origin_y + r * unit, origin_x + (c + 1) * unit, origin_y + (r + 1) * unit)
    shapes[bin_of[r, c]].insert(box)
styles = []
for number, region in enumerate(shapes):
    top.shapes(layout.layer(number + 1, 0)).insert(region.merged())
    styles.append((number + 1, colours[number]))

# die outline, title and scale, sized in pixels of a 1500 pixel die
die = [int(round(value / layout.dbu)) for value in arguments.die]
outline = layout.layer(30, 0)
top.shapes(outline).insert(db.Box(*die))
text = layout.layer(31, 0)
generator = db.TextGenerator.default_generator()
pixel = (die[3] - die[1]) / 1500


def write(label, x, y, height):
    region = generator.text(label, layout.dbu, height * pixel * layout.dbu / generator.dheight())
    top.shapes(text).insert(region.moved(int(x), int(y)))


title = arguments.title or f"Static IR drop, {kind} net"
write(title, die[0], die[3] + 70 * pixel, 28)
write(f"worst cell pin of each {square:g} um square, percent of {arguments.supply:g} V "
      f"({os.path.basename(arguments.voltages)})", die[0], die[3] + 32 * pixel, 18)
legend_x = die[2] + 40 * pixel
write("drop", legend_x, die[3] - 30 * pixel, 20)
for number, (colour, label) in enumerate(list(zip(colours, labels))[::-1]):
    y = die[3] - (80 + 40 * number) * pixel
    swatch = db.Box(int(legend_x), int(y), int(legend_x + 30 * pixel), int(y + 30 * pixel))
    top.shapes(layout.layer(40 + number, 0)).insert(swatch)
    top.shapes(outline).insert(swatch)
    styles.append((40 + number, colour))
    write(label, legend_x + 42 * pixel, y + 6 * pixel, 20)
highest = percent.max()
place = int(numpy.argmax(percent))
write(f"worst {highest:.2f} %", legend_x, y - 60 * pixel, 20)
write(f"at {xs[place]:.0f} {ys[place]:.0f} um", legend_x, y - 90 * pixel, 20)
write(f"mean {percent.mean():.2f} %", legend_x, y - 120 * pixel, 20)

view.select_cell(top.cell_index(), index)
for number, colour in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for number, colour, pattern, width_pixels in ((30, "#000000", 1, 2), (31, "#000000", 0, 1)):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = pattern
    node.width = width_pixels
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
frame = db.Box(int(die[0] - 20 * pixel), int(die[1] - 20 * pixel), int(die[2] + 400 * pixel), int(die[3] + 120 * pixel))
view.zoom_box(frame.to_dtype(layout.dbu))
view.save_image(arguments.image, round(frame.width() / pixel), round(frame.height() / pixel))

counts = numpy.bincount(bin_of[worst >= 0], minlength=len(colours))
print(f"draw_ir: {kind} net, {len(volts)} cell pins in {int((worst >= 0).sum())} squares of {square:g} um")
for label, count in zip(labels, counts):
    print(f"  {label:14} {count}")
print(f"  worst {highest:.3f} % ({drops.max() * 1e3:.1f} mV) at {xs[place]:.1f} {ys[place]:.1f} um, mean {percent.mean():.3f} %")
