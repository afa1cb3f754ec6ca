#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="split an SDF into cell delays for icarus and wire delays in the netlist")
parser.add_argument("sdf")
parser.add_argument("netlist")
parser.add_argument("out_sdf")
parser.add_argument("out_netlist")
arguments = parser.parse_args()

# icarus takes INTERCONNECT entries only when compiled with -ginterconnect, finds none that end on a pad
# pin, and splits instance names at a dot even when escaped. so every wire delay becomes a delayed assign
# in front of its load pin, and the dots of escaped names become underscores in both files
triple = r"\((?:-?\d+(?:\.\d+)?)?(?::(?:-?\d+(?:\.\d+)?)?){0,2}\)"
interconnect = re.compile(rf"^\s*\(INTERCONNECT (\S+) (\S+) ({triple})(?: ({triple}))?\)\s*$")
cell_type = re.compile(r'^\s*\(CELLTYPE "(\w+)"\)\s*$')
cell_instance = re.compile(r"^(\s*\(INSTANCE )(\S*)\)\s*$")
instance_header = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\(")


def fail(message):
    sys.exit(f"sdf_for_icarus: {message}")


def values(text):
    fields = text.strip("()").split(":")
    if len(fields) != 3 or fields[0] == "" or fields[2] == "":
        return None
    return float(fields[0]), float(fields[2])


def split_pin(name):
    # the last unescaped divider separates the instance from its pin
    found = re.match(r"^(.*[^\\])/([^/]+)$", name)
    if found is None:
        return None, name
    return found.group(1).replace("\\", ""), found.group(2)


# COND IOPATHs are removed, because icarus ignores them and cannot parse the single & that some
# of them use. every pin pair must keep an unconditional IOPATH, which icarus annotates
def plain_iopaths(block, kind):
    global dropped_enables
    kept = []
    plain = set()
    conditional = {}
    skip = False
    for index, (line, number) in enumerate(block):
        if skip:
            skip = False
            continue
        if line.lstrip().startswith("(COND"):
            following = block[index + 1][0] if index + 1 < len(block) else ""
            found = re.match(r"^\s*\(IOPATH (\S+) (\S+) .*\)\)\)$", following)
            if found is None:
                fail(f"{arguments.sdf}:{number}: COND without an IOPATH")
            conditional.setdefault(found.groups(), number)
            skip = True
            continue
        found = re.match(r"^\s*\(IOPATH (\S+) (\S+) ", line)
        # the kit's pad models have no path from the output enable, which test mode holds
        if found and kind.startswith("sg13g2_IOPad") and found.groups() == ("c2p_en", "pad"):
            dropped_enables += 1
            continue
        if found:
            plain.add(found.groups())
        kept.append(line)
    for pair, number in conditional.items():
        if pair not in plain:
            fail(f"{arguments.sdf}:{number}: IOPATH {pair[0]} {pair[1]} has only COND delays")
    return kept


sdf_lines = open(arguments.sdf).read().splitlines()
if not sdf_lines or not sdf_lines[0].startswith("(DELAYFILE") or not any("(DIVIDER /)" in line for line in sdf_lines[:12]):
    fail(f"{arguments.sdf} is not an SDF with the / divider")

# wire delays and cell delays
wires = []
cells = []
block = None
kept_cells = 0
dropped_macros = 0
dropped_enables = 0
for number, line in enumerate(sdf_lines, 1):
    if "(INTERCONNECT" in line:
        found = interconnect.match(line)
        if found is None:
            fail(f"{arguments.sdf}:{number}: unparsed INTERCONNECT")
        source, load, rise, fall = found.groups()
        rise = values(rise)
        fall = values(fall) if fall else rise
        if rise is None or fall is None:
            fail(f"{arguments.sdf}:{number}: INTERCONNECT without a minimum and a maximum")
        wires.append((source, load, rise, fall, number))
        continue
    if line == " (CELL":
        block = [(line, number)]
        continue
    if block is not None:
        found = cell_instance.match(line)
        if found:
            line = found.group(1) + found.group(2).replace("\\.", "_") + ")"
        block.append((line, number))
        if line == " )":
            kind = next((cell_type.match(text).group(1) for text, _ in block if cell_type.match(text)), None)
            if kind is None:
                fail(f"{arguments.sdf}:{number}: CELL without CELLTYPE")
            # the functional SRAM models that the bench compiles have no specify block, so the macros stay at zero delay
            if kind.startswith("RM_IHPSG13_"):
                dropped_macros += 1
            elif any("(IOPATH" in text for text, _ in block):
                cells.extend(plain_iopaths(block, kind))
                kept_cells += 1
            block = None
        continue
    cells.append(line)
if block is not None:
    fail(f"{arguments.sdf}: the last CELL is not closed")

# netlist instances
netlist_lines = open(arguments.netlist).read().splitlines()
starts = {}
for index, line in enumerate(netlist_lines):
    found = instance_header.match(line)
    if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
        starts[found.group(2).lstrip("\\")] = index

# a delayed assign for every wire delay that ends on a scalar pin of a cell
placed = []
skipped = {}
for source, load, rise, fall, number in wires:
    instance, pin = split_pin(load)
    source_instance, _ = split_pin(source)
    reason = None
    if instance is None or source_instance is None:
        reason = "port"
    elif "[" in pin:
        reason = "macro bus pin"
    elif instance not in starts:
        fail(f"{arguments.sdf}:{number}: {instance} is not in {arguments.netlist}")
    if reason:
        largest = skipped.get(reason, (0, 0.0, ""))
        skipped[reason] = (largest[0] + 1, max(largest[1], rise[1], fall[1]), load if max(rise[1], fall[1]) >= largest[1] else largest[2])
        continue
    index = starts[instance]
    connection = re.compile(r"\." + re.escape(pin) + r"\(([^(){},]+?)\s*\)")
    while True:
        found = connection.search(netlist_lines[index])
        if found or netlist_lines[index].rstrip().endswith(");"):
            break
        index += 1
    if found is None:
        fail(f"{arguments.sdf}:{number}: no scalar connection of {pin} on {instance}")
    wire = f"sdf_wire_{len(placed)}"
    netlist_lines[index] = netlist_lines[index][:found.start(1)] + wire + netlist_lines[index][found.end(1):]
    placed.append((wire, found.group(1).strip(), rise, fall))

# wires after the module header, their assigns before endmodule
text = "\n".join(netlist_lines)
end = text.rfind("endmodule")
if end < 0 or len(re.findall(r"^module ", text, flags=re.M)) != 1:
    fail(f"{arguments.netlist} is not a single flat module")
assigns = "".join(f"  assign #({rise[0]:.4f}:{rise[0]:.4f}:{rise[1]:.4f}, {fall[0]:.4f}:{fall[0]:.4f}:{fall[1]:.4f}) "
                  f"{wire} = {net} ;\n" for wire, net, rise, fall in placed)
text = text[:end] + assigns + text[end:]
header = text.find(");\n")
text = text[:header + 3] + "".join(f"  wire {wire};\n" for wire, _, _, _ in placed) + text[header + 3:]

# escaped names without dots
names = set(re.findall(r"\\(\S+)\s", text))
renamed = {name: name.replace(".", "_") for name in names if "." in name}
if set(renamed.values()) & names:
    fail("an escaped name with its dots replaced is already in the netlist")
text = re.sub(r"\\(\S+)(?=\s)", lambda found: "\\" + renamed.get(found.group(1), found.group(1)), text)
with open(arguments.out_netlist, "w") as handle:
    handle.write("`timescale 1ns/1ps\n" + text + "\n")
with open(arguments.out_sdf, "w") as handle:
    handle.write("\n".join(cells) + "\n")

print(f"sdf_for_icarus: {kept_cells} cells with IOPATHs kept, {dropped_macros} SRAM macros left at zero delay, "
      f"{dropped_enables} pad enable IOPATHs dropped")
print(f"sdf_for_icarus: {len(placed)} of {len(wires)} wire delays placed as delayed assigns, {len(renamed)} escaped names renamed")
for reason in sorted(skipped):
    count, largest, load = skipped[reason]
    print(f"sdf_for_icarus: {count} wire delays at {reason}s dropped, largest {largest:.4f} ns ({load})")
