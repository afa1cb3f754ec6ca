#!/usr/bin/env python3
# small die that is far under AFil.g and GFil.g before it is filled
import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--open-seal", action="store_true", help="leave a gap in the EdgeSeal ring")
parser.add_argument("--stray-fill", action="store_true", help="add filler squares too close to a cell")
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
for cell in layout.top_cells():
    if cell.name not in ("sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_fill_8"):
        cell.prune_cell()
top = layout.create_cell("fill_case")


def um(value):
    return int(round(value / layout.dbu))


# cell rows, flipped every other row like a placed core
row_height = 3.78
rows = 40
for row in range(rows):
    x = 140.0
    y = 120.0 + row * row_height
    for index in range(60):
        name = ("sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_fill_8")[index % 3]
        cell = layout.cell(name)
        width = cell.bbox().width() - um(0.48)
        if row % 2:
            transform = db.Trans(db.Trans.M0, um(x), um(y + row_height))
        else:
            transform = db.Trans(um(x), um(y))
        top.insert(db.CellInstArray(cell.cell_index(), transform))
        x += width * layout.dbu

# vertical Metal2 wires over the block, leaving strips two and four tracks wide, and a Metal2:nofill patch
metal2 = top.shapes(layout.layer(10, 0))
for track in range(250):
    if track % 9 in (0, 1, 4):
        x = 140.24 + track * 0.48
        metal2.insert(db.Box(um(x - 0.1), um(118), um(x + 0.1), um(275)))
top.shapes(layout.layer(10, 23)).insert(db.Box(um(200), um(300), um(240), um(340)))

# horizontal Metal4 wires, since the fill tops up Metal4 too
metal4 = top.shapes(layout.layer(50, 0))
for track in range(0, 300, 5):
    y = 118.21 + track * 0.42
    metal4.insert(db.Box(um(140), um(y - 0.1), um(260), um(y + 0.1)))

# vertical Metal5 wires, since the fill tops up Metal5 as well
metal5 = top.shapes(layout.layer(67, 0))
for track in range(0, 250, 5):
    x = 140.24 + track * 0.48
    metal5.insert(db.Box(um(x - 0.2), um(118), um(x + 0.2), um(275)))

# die boundary and seal ring
die = 400.0
top.shapes(layout.layer(189, 0)).insert(db.Box(0, 0, um(die), um(die)))
ring = db.Region(db.Box(um(4), um(4), um(die - 4), um(die - 4))) - db.Region(db.Box(um(12), um(12), um(die - 12), um(die - 12)))
if arguments.open_seal:
    ring -= db.Region(db.Box(um(190), 0, um(210), um(20)))
top.shapes(layout.layer(39, 0)).insert(ring)

# bond pad opening and a bare NWell patch
pad = db.Box(um(40), um(300), um(110), um(370))
top.shapes(layout.layer(41, 0)).insert(pad)
top.shapes(layout.layer(9, 0)).insert(pad)
top.shapes(layout.layer(134, 0)).insert(pad)
top.shapes(layout.layer(31, 0)).insert(db.Box(um(250), um(300), um(300), um(350)))

# stray filler: squares 0.3 and 0.5 um off the cell block (AFil.c1, GFil.d), a 6 um Activ:filler
# square (AFil.a) and GatPoly:filler with a 0.1 um end cap over Activ:filler (GFil.j)
if arguments.stray_fill:
    activ_filler = top.shapes(layout.layer(1, 22))
    poly_filler = top.shapes(layout.layer(5, 22))
    activ_filler.insert(db.Box(um(137.7), um(130), um(139.7), um(132)))
    poly_filler.insert(db.Box(um(137.5), um(140), um(139.5), um(142)))
    activ_filler.insert(db.Box(um(60), um(60), um(66), um(66)))
    activ_filler.insert(db.Box(um(60), um(80), um(63), um(83)))
    poly_filler.insert(db.Box(um(59.9), um(79.9), um(63.1), um(83.1)))

layout.write(arguments.output)
print(f"fill_case: wrote {arguments.output} ({rows} rows, die {die:.0f} um)")
