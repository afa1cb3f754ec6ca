import sys
import time

import pya


def fail(message):
    print(f"fill_front: {message}", file=sys.stderr)
    sys.exit(1)


def micron(value):
    return int(round(value / dbu))


start = time.time()
settings = globals()
for name in ("input", "output"):
    if not settings.get(name):
        fail(f"-rd {name}=<gds> is required")

layout = pya.Layout()
layout.read(settings["input"])
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{settings['input']} has {len(tops)} top cells, expected one")
top = tops[0]
dbu = layout.dbu
if layout.cell("ActGatP_FRONT_CELL") is not None:
    fail(f"{settings['input']} is already filled (ActGatP_FRONT_CELL exists)")

# pattern of GatPoly:filler squares over Activ:filler squares, with an end cap of 0.2 (GFil.j 0.18),
# squares under 5 um (AFil.a, GFil.a), poly space 1.0 (GFil.c 0.8) and Activ space 1.4 (AFil.b 0.42)
pitch = micron(5.6)
poly_side = micron(4.6)
end_cap = micron(0.2)
pattern = layout.create_cell("ActGatP_FRONT_CELL")
activ_filler = layout.layer(1, 22)
poly_filler = layout.layer(5, 22)
pattern.shapes(poly_filler).insert(pya.Box(0, 0, poly_side, poly_side))
pattern.shapes(activ_filler).insert(pya.Box(end_cap, end_cap, poly_side - end_cap, poly_side - end_cap))
lattice_offset = (pitch - poly_side) // 2

# device layers of placed cells (Activ, GatPoly, Cont, implants, wells, blocks, TRANS, nofill and
# earlier fill). one clearance serves all, because every fill spacing of the two filler tables is
# at most 1.5 um (AFil.i)
device_layers = [
    (1, 0), (1, 20), (1, 22), (1, 23), (3, 0), (5, 0), (5, 22), (5, 23), (6, 0), (7, 0), (7, 21),
    (13, 0), (14, 0), (24, 0), (26, 0), (27, 0), (28, 0), (31, 0), (32, 0), (32, 21), (33, 0),
    (35, 0), (44, 0), (46, 0), (46, 21), (55, 0), (99, 30), (99, 31), (128, 0), (152, 0),
]
device_indexes = [index for index in (layout.find_layer(*pair) for pair in device_layers) if index is not None]
clearance = micron(1.5)

# keep-outs, the device outline of every cell grown by the clearance. a cell whose devices span
# more than a tenth of the die (the seal ring) keeps its own shapes, since its outline would cover
# the whole die. cells over 100 um2 (SRAMs and pad ring cells) are also kept for the metal top-up
die = top.bbox()
outline = {}
for child in top.each_child_cell():
    box = pya.Box()
    for index in device_indexes:
        box += layout.cell(child).bbox(index)
    outline[child] = box

keepout = pya.Region()
macros = pya.Region()
macro_area = micron(10.0) * micron(10.0)
own_shapes = 0
for instance in top.each_inst():
    box = outline[instance.cell_index]
    if box.empty():
        continue
    array = instance.cell_inst
    for transformation in (array.each_cplx_trans() if array.is_regular_array() else [array.cplx_trans]):
        if box.area() > die.area() / 10:
            own_shapes += 1
            for index in device_indexes:
                shapes = pya.Region(instance.cell.begin_shapes_rec(index))
                keepout.insert(shapes.transformed(transformation).sized(clearance))
            continue
        keepout.insert(box.transformed(transformation).enlarged(clearance, clearance))
        if box.area() > macro_area:
            macros.insert(box.transformed(transformation))
for index in device_indexes:
    keepout.insert(pya.Region(top.shapes(index)).sized(clearance))

# pads, 11.2 um from the pad opening to Activ (Pad.d1R)
passiv_index = layout.find_layer(9, 0)
dfpad_index = layout.find_layer(41, 0)
pads = pya.Region()
if passiv_index is not None and dfpad_index is not None:
    pads = pya.Region(top.begin_shapes_rec(dfpad_index)) & pya.Region(top.begin_shapes_rec(passiv_index))
keepout.insert(pads.sized(micron(11.2)))
keepout.merge()

# fill only inside the EdgeSeal ring, 5 um off it (Seal.b 4.9)
seal_index = layout.find_layer(39, 0)
if seal_index is None:
    fail("no EdgeSeal (39/0) shapes, so the fill area is undefined")
inside_seal = pya.Region(top.begin_shapes_rec(seal_index)).merged().holes()
if inside_seal.count() != 1:
    fail(f"EdgeSeal (39/0) encloses {inside_seal.count()} areas, expected one closed ring")
allowed = inside_seal.sized(-micron(5.0)) - keepout
prepared = time.time() - start

# fill, tile by tile. tiles are whole numbers of lattice steps from the die origin, so no lattice
# site straddles two tiles and neighbouring tiles line up
tile = 50 * pitch
sites = 0
x_first = (die.left // pitch) * pitch
y_first = (die.bottom // pitch) * pitch
for y0 in range(y_first, die.top, tile):
    for x0 in range(x_first, die.right, tile):
        tile_box = pya.Box(x0, y0, x0 + tile, y0 + tile)
        room = allowed & pya.Region(tile_box)
        if room.is_empty():
            continue
        candidates = pya.Region()
        for y in range(y0, y0 + tile, pitch):
            for x in range(x0, x0 + tile, pitch):
                candidates.insert(pya.Box(x + lattice_offset, y + lattice_offset,
                                          x + lattice_offset + poly_side, y + lattice_offset + poly_side))
        for site in candidates.inside(room).each():
            corner = site.bbox().p1
            top.insert(pya.CellInstArray(pattern.cell_index(), pya.Trans(corner.x, corner.y)))
            sites += 1

if sites == 0:
    fail("no Activ:filler site found")

# metal top-up, Metal2, Metal4 and Metal5
# the kit's metal fill sets 1 um squares on one 2.5 um grid, which misses most of the narrow
# strips between wires over the standard cells, so squares here take their origin from each free
# polygon. tiles give up 0.21 um at each edge and squares closer than MFil.b are dropped, so that
# squares from two tiles or two polygons keep their space. SRAMs, pad ring cells and bond pads are
# left as they are. Metal2 and Metal4 share their filler rules (width 1.0, space 0.42, 1.0 to
# TRANS). Metal4 is topped up because one 800 um window over the upper SRAM banks (a quarter of it
# SRAM) read 23.5% of Metal4 against the 25% of M4Fil.h after the kit's fill, and Metal5 because
# the 800 um window at (1600, 1600) over the task logic of r31 missed M5Fil.h (25%) in sign-off
inside_seal.merge()
square_side = micron(1.0)
square_step = micron(1.44)
metal_clearance = micron(0.42)
metal_space = micron(0.42)
metal_tile = micron(200.0)
trans_index = layout.find_layer(26, 0)
topped = {}
for name, number in (("Metal2", 10), ("Metal4", 50), ("Metal5", 67)):
    metal_indexes = [index for index in (layout.find_layer(number, datatype) for datatype in (0, 2, 22))
                     if index is not None]
    block_indexes = [index for index in (layout.find_layer(*pair) for pair in ((number, 23), (number, 24), (160, 0)))
                     if index is not None]
    if not metal_indexes:
        fail(f"no {name} shapes in the input")
    square = layout.create_cell(f"Met{name[-1]}_FRONT_CELL")
    square.shapes(layout.layer(number, 22)).insert(pya.Box(0, 0, square_side, square_side))
    holder = layout.create_cell(f"Met{name[-1]}_FRONT_HOLDER")
    squares = 0
    dropped = 0
    for y0 in range(die.bottom, die.top, metal_tile):
        for x0 in range(die.left, die.right, metal_tile):
            tile_box = pya.Box(x0, y0, x0 + metal_tile, y0 + metal_tile)
            search = tile_box.enlarged(micron(1.0), micron(1.0))
            obstacles = pya.Region()
            for index in metal_indexes:
                obstacles.insert(pya.Region(top.begin_shapes_rec_touching(index, search)).sized(metal_clearance))
            for index in block_indexes:
                obstacles.insert(pya.Region(top.begin_shapes_rec_touching(index, search)))
            obstacles.insert(macros.interacting(pya.Region(search)))
            obstacles.insert(pads.interacting(pya.Region(search)))
            if trans_index is not None:
                obstacles.insert(pya.Region(top.begin_shapes_rec_touching(trans_index, search)).sized(micron(1.0)))
            room = (inside_seal & pya.Region(tile_box.enlarged(-metal_space // 2, -metal_space // 2))) - obstacles
            if room.is_empty():
                continue
            holder.fill_region(room, square.cell_index(), pya.Box(0, 0, square_side, square_side),
                               pya.Vector(square_step, 0), pya.Vector(0, square_step), None)
            corners = [shift.disp for instance in holder.each_inst() for shift in instance.cell_inst.each_trans()]
            holder.clear_insts()
            placed = pya.Region([pya.Box(corner.x, corner.y, corner.x + square_side, corner.y + square_side)
                                 for corner in corners])
            crowded = placed.interacting(placed.space_check(metal_space).polygons())
            dropped += crowded.count()
            for box in (placed - crowded).each():
                corner = box.bbox().p1
                top.insert(pya.CellInstArray(square.cell_index(), pya.Trans(corner.x, corner.y)))
                squares += 1
    holder.delete()
    topped[name] = (squares, dropped)

# summary
die_area = die.area() * dbu * dbu
activ_added = sites * (poly_side - 2 * end_cap) ** 2 * dbu * dbu
poly_added = sites * poly_side ** 2 * dbu * dbu
print(f"fill_front: {sites} sites, Activ:filler {activ_added:.0f} um2 ({100 * activ_added / die_area:.2f}% of die), "
      f"GatPoly:filler {poly_added:.0f} um2 ({100 * poly_added / die_area:.2f}% of die)")
for name, (squares, dropped) in topped.items():
    added = squares * square_side ** 2 * dbu * dbu
    print(f"fill_front: {squares} {name}:filler squares, {added:.0f} um2 ({100 * added / die_area:.2f}% of die), "
          f"{dropped} dropped for space")
print(f"fill_front: {own_shapes} cells kept their own shapes, keep-outs {prepared:.1f} s, "
      f"total {time.time() - start:.1f} s before writing")

layout.write(settings["output"])
print(f"fill_front: wrote {settings['output']} in {time.time() - start:.1f} s")
