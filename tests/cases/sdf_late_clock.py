#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: sdf_late_clock.py SDF CHAINS OUT_SDF")
sdf_path, chains_path, out_path = sys.argv[1:]

# the first flop whose chain neighbour is clocked by the same group gate, so both take the same edge
LATE = 4.0
previous = None
chosen = None
for line in open(chains_path):
    if line.startswith("chain "):
        previous = None
    elif line.startswith("  "):
        group, tree, edge, flop = line.split()
        if previous == (group, tree, edge):
            chosen = flop
            break
        previous = (group, tree, edge)
if chosen is None:
    sys.exit(f"sdf_late_clock: no two neighbours on one group gate in {chains_path}")

# the SDF escapes every character of a name that is not a word character
plain = chosen.replace("\\", "")
sdf_name = re.sub(r"(\W)", r"\\\1", plain)
clock_pin = re.compile(r"^(\s*\(INTERCONNECT \S+ " + re.escape(sdf_name + "/CLK") + r" )(.*)$")


def later(values):
    return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + LATE:.4f}", values)


edited = 0
with open(out_path, "w") as out:
    for line in open(sdf_path):
        found = clock_pin.match(line)
        if found:
            line = found.group(1) + later(found.group(2)) + "\n"
            edited += 1
        out.write(line)
if edited != 1:
    sys.exit(f"sdf_late_clock: {edited} clock interconnects found for {plain}, not 1")
print(f"sdf_late_clock: clock of {plain} made {LATE} ns later, so it takes its neighbour's new bit")
