import sys

import odb
from openroad import Design, Tech

database, names_file, output = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDefUnits()

segments = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT)
points = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
vias = (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA)

# routed length per layer and via count of each named net
with open(output, "w") as report:
    for name in (line.split()[0] for line in open(names_file) if line.strip()):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        lengths = {}
        via_count = 0
        last = None
        layer = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in segments:
                layer = decoder.getLayer().getName()
                last = None
            elif op in points:
                x, y = decoder.getPoint()[:2]
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / dbu
                last = (x, y)
            elif op in vias:
                via_count += 1
        pins = len(net.getITerms()) + len(net.getBTerms())
        total = sum(lengths.values())
        layers = " ".join(f"{key}:{value:.0f}" for key, value in sorted(lengths.items()))
        report.write(f"{name} {pins} {total:.0f} {via_count} {layers}\n")
