import sys

import odb

# cells of the ECO, with their boxes in um, for the layout picture
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
names = [line.strip() for line in open(sys.argv[2]) if line.strip()]
units = block.getDefUnits()
with open(sys.argv[3], "w") as handle:
    for inst in block.getInsts():
        name = inst.getName()
        if name in names or name.startswith("eco_buffer_"):
            box = inst.getBBox()
            handle.write(f"{name} {box.xMin() / units:.3f} {box.yMin() / units:.3f} "
                         f"{box.xMax() / units:.3f} {box.yMax() / units:.3f}\n")
            names = [other for other in names if other != name]
if names:
    print(f"eco_marks: not in the database: {' '.join(names)}")
    sys.exit(1)
