import argparse
import json
import math
import re
import sys

import odb

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|.*lgcp)")
FILLER = re.compile(r"sg13g2_fill_")
DIODE = "sg13g2_antennanp"
SCAN_FLOP = "sg13g2_sdfrbp_1"
GROUP_GATE = re.compile(r"(core|link|flash)_gate_g([0-3])\\?/u_cell$")


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([/\[\]])", r"\\\1", name)


class Edit:
    def __init__(self, block, report):
        self.block = block
        self.db = block.getDataBase()
        self.report = report
        self.insts = {plain(inst.getName()): inst for inst in block.getInsts()}
        self.nets = {}
        self.touched = set()
        self.created = set()
        self.loads = []
        self.lost = set()
        self.new_insts = []

    def fail(self, text):
        print(f"eco_edit: {text}")
        sys.exit(1)

    def inst(self, name):
        inst = self.insts.get(plain(name))
        if inst is None:
            self.fail(f"no instance {name} in the database")
        return inst

    def iterm(self, inst, pin):
        iterm = inst.findITerm(pin)
        if iterm is None:
            self.fail(f"{inst.getName()} has no pin {pin}")
        return iterm

    def new_net(self, name):
        if name not in self.nets:
            net = self.block.findNet(name)
            if net is not None:
                self.fail(f"net {name} exists already")
            self.nets[name] = odb.dbNet_create(self.block, name)
            self.created.add(name)
            self.touched.add(name)
        return self.nets[name]

    def net_of(self, ref, registers):
        if "net" in ref:
            return self.new_net(ref["net"])
        if "register" in ref:
            return self.net_on(registers[ref["register"]], ref["pin"])
        if "instance" in ref:
            return self.net_on(self.inst(ref["instance"]), ref["pin"])
        self.fail(f"reference {json.dumps(ref)} is not handled")

    def net_on(self, inst, pin):
        iterm = self.iterm(inst, pin)
        net = iterm.getNet()
        if net is None:
            net = self.new_net(f"eco_{plain(inst.getName())}_{pin}".replace("/", "_"))
            iterm.connect(net)
        return net

    def connect(self, iterm, net):
        old = iterm.getNet()
        if old is not None:
            iterm.disconnect()
            self.touched.add(old.getName())
            self.lost.add(old.getName())
        iterm.connect(net)
        self.touched.add(net.getName())
        if iterm.isInputSignal():
            self.loads.append((iterm.getInst(), iterm.getMTerm().getName()))
        return old


def is_load(iterm):
    return iterm.isInputSignal() and iterm.getInst().getMaster().getName() != DIODE


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def trace_root(iterm):
    """first driver behind buffers and inverters, with the inversion count"""
    inverted = 0
    for depth in range(64):
        net = iterm.getNet()
        if net is None:
            return None, inverted
        source = driver(net)
        if source is None:
            return None, inverted
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate"):
            iterm = inst.findITerm("A")
        elif master.startswith("sg13g2_inv_"):
            inverted += 1
            iterm = inst.findITerm("A")
        else:
            return source, inverted
    return None, inverted


MAX_FANOUT = 8


def load_count(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


def driver_distance(net, x, y):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            cx, cy = center(iterm.getInst())
            return abs(cx - x) + abs(cy - y)
    return float("inf")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--nets-out", required=True)
    parser.add_argument("--cells-out", required=True)
    parser.add_argument("--loads-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    report = open(args.report, "w")
    edit = Edit(block, report)
    with open(args.patch) as handle:
        patch = json.load(handle)

    # start cells stay where they are
    fillers = [inst for inst in block.getInsts() if FILLER.match(inst.getMaster().getName())]
    for inst in fillers:
        odb.dbInst_destroy(inst)
    edit.insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    start = set(edit.insts)
    for inst in block.getInsts():
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            inst.setPlacementStatus("LOCKED")
    report.write(f"fillers removed {len(fillers)}, start cells locked {len(start)}\n")

    # each net's pins before the edit, so that a net is taken as touched or as having lost a pin
    # by what it holds at the end (a tap moves a new gate's pin off the start net that the patch
    # gave it, which leaves that net as it was)
    def pins_of(net):
        return frozenset((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms())
    before = {net.getName(): pins_of(net) for net in block.getNets() if not net.isSpecial()}

    # new registers are scan flops
    registers = {}
    for register in patch["registers"]:
        master = db.findMaster(SCAN_FLOP)
        name = escaped(register["source"])
        inst = odb.dbInst_create(block, master, name)
        registers[register["name"]] = inst
        edit.new_insts.append(inst)
        edit.insts[plain(name)] = inst
        q = edit.new_net(escaped(register["name"]))
        edit.iterm(inst, "Q").connect(q)

    # new gates
    for cell in patch["added"]:
        master = db.findMaster(cell["type"])
        if master is None:
            edit.fail(f"no master {cell['type']}")
        inst = odb.dbInst_create(block, master, cell["name"])
        if inst is None:
            edit.fail(f"instance {cell['name']} exists already")
        edit.new_insts.append(inst)
        edit.insts[cell["name"]] = inst
    for cell in patch["added"]:
        inst = edit.insts[cell["name"]]
        for pin, ref in cell["pins"].items():
            edit.connect(edit.iterm(inst, pin), edit.net_of(ref, registers))

    # rewired pins of released cells
    disconnected = []
    for sink in patch["sinks"]:
        if sink["instance"] == "port":
            edit.fail(f"output port {sink['pin']} changes; not handled")
        inst = edit.inst(sink["instance"])
        net = edit.net_of(sink["driver"], registers)
        old = edit.connect(edit.iterm(inst, sink["pin"]), net)
        report.write(f"rewired {plain(inst.getName())}/{sink['pin']}: {old.getName() if old else '-'} -> {net.getName()}\n")
        if old is not None:
            disconnected.append(old)

    # gates left with no load are removed, with their antenna diodes
    removed = []
    while disconnected:
        net = disconnected.pop()
        if net.getBTerms() or any(is_load(iterm) for iterm in net.getITerms()):
            continue
        source = driver(net)
        for iterm in list(net.getITerms()):
            if iterm.getInst().getMaster().getName() == DIODE:
                removed.append((plain(iterm.getInst().getName()), DIODE, net.getName()))
                odb.dbInst_destroy(iterm.getInst())
        if source is None:
            continue
        inst = source.getInst()
        master = inst.getMaster().getName()
        if SEQUENTIAL.match(master) or inst.getMaster().getType() != "CORE" or inst in edit.new_insts:
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                disconnected.append(iterm.getNet())
                edit.touched.add(iterm.getNet().getName())
                edit.lost.add(iterm.getNet().getName())
        removed.append((plain(inst.getName()), master, net.getName()))
        odb.dbInst_destroy(inst)
        edit.touched.discard(net.getName())
        odb.dbNet_destroy(net)
    for name, master, net in removed:
        report.write(f"removed {name} {master}: {net} has no load left\n")

    # new register clock, reset and scan enable from the nearest register on the same clock gate
    # output and reset driver
    chains_text = open(args.chains).read().splitlines()
    for register in patch["registers"]:
        inst = registers[register["name"]]
        edit.connect(edit.iterm(inst, "D"), edit.net_of(register["pins"]["D"], registers))

    # targets of new cells, the mean of their neighbours' centres
    neighbours = {}
    for inst in edit.new_insts:
        near = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            for other in net.getITerms():
                if other.getInst() != inst:
                    near.append(other.getInst())
        neighbours[inst.getName()] = near
    points = {}
    for inst in edit.new_insts:
        fixed = [center(other) for other in neighbours[inst.getName()] if other not in edit.new_insts]
        if fixed:
            points[inst.getName()] = (sum(p[0] for p in fixed) / len(fixed), sum(p[1] for p in fixed) / len(fixed))
    known = list(points.values())
    middle = (sum(p[0] for p in known) / len(known), sum(p[1] for p in known) / len(known))
    for inst in edit.new_insts:
        points.setdefault(inst.getName(), middle)
    for sweep in range(20):
        for inst in edit.new_insts:
            near = [center(other) if other not in edit.new_insts else points[other.getName()]
                    for other in neighbours[inst.getName()]]
            if near:
                points[inst.getName()] = (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near))

    # a new gate's input from a start net takes the piece of that net's buffer tree whose driver
    # is nearest its target, so that the new load hangs on a short wire behind a near driver and
    # the start net's upstream pieces keep their load (trial t38: a start nand2_2 on a critical
    # path lost 0.14 ns to the load of a new gate 600 um away; r35: measured to the nearest pin of
    # a piece, the tap took the nand2_2's own net, whose load pin lay near the new gate, and its
    # isolation buffer cost the path 0.09 ns, where the piece behind that load's buffer was 53 um away)
    for inst in edit.new_insts:
        if inst.getMaster().getName() == SCAN_FLOP:
            continue
        x, y = points[inst.getName()]
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None or net.getName() in edit.created:
                continue
            # a piece with no room under the fanout limit is passed over (r35: taps took repair
            # buffers' outputs from 8 loads to 9 to 11)
            best = (driver_distance(net, x, y) if load_count(net) <= MAX_FANOUT else float("inf"), net)
            stack = [net]
            seen = {net.getName()}
            while stack:
                current = stack.pop()
                for other in current.getITerms():
                    cell = other.getInst()
                    if not other.isInputSignal() or not cell.getMaster().getName().startswith("sg13g2_buf_"):
                        continue
                    output = cell.findITerm("X").getNet()
                    if output is None or output.getName() in seen:
                        continue
                    seen.add(output.getName())
                    stack.append(output)
                    distance = driver_distance(output, x, y)
                    if distance < best[0] and load_count(output) < MAX_FANOUT:
                        best = (distance, output)
            if best[1] != net:
                edit.connect(iterm, best[1])
                report.write(f"tapped {inst.getName()}/{iterm.getMTerm().getName()} on {best[1].getName()} "
                             f"of the buffer tree of {net.getName()}, its driver {best[0] / block.getDefUnits():.1f} um away\n")

    for register in patch["registers"]:
        inst = registers[register["name"]]
        x, y = points[inst.getName()]
        clock_ref = register["pins"]["CLK"]
        reset_ref = register["pins"]["RESET_B"]
        candidates = []
        for other in block.getInsts():
            if other.getMaster().getName() != SCAN_FLOP or other in edit.new_insts:
                continue
            root, inverted = trace_root(other.findITerm("CLK"))
            if root is None or inverted % 2 or plain(root.getInst().getName()) != plain(clock_ref["instance"]) \
                    or root.getMTerm().getName() != clock_ref["pin"]:
                continue
            root, inverted = trace_root(other.findITerm("RESET_B"))
            if root is None or inverted % 2 or plain(root.getInst().getName()) != plain(reset_ref["instance"]) \
                    or root.getMTerm().getName() != reset_ref["pin"]:
                continue
            ox, oy = center(other)
            candidates.append((abs(ox - x) + abs(oy - y), other.getName(), other))
        if not candidates:
            edit.fail(f"no register on the clock and reset of {register['name']}")
        candidates.sort(key=lambda item: (item[0], item[1]))
        near = candidates[0][2]
        # each of the clock, reset and scan enable pins takes the net of the nearest such register
        # whose net has room under the Liberty fanout limit (r35: the nearest register's leaf clock,
        # reset and scan enable nets were at 8, and the new flop took each to 9)
        for pin in ("CLK", "RESET_B", "SCE"):
            for distance, name, other in candidates:
                net = other.findITerm(pin).getNet()
                if load_count(net) < MAX_FANOUT:
                    edit.connect(edit.iterm(inst, pin), net)
                    report.write(f"register {plain(inst.getName())}: {pin} on {net.getName()} of "
                                 f"{plain(other.getName())}, {distance / block.getDefUnits():.1f} um from the target\n")
                    break
            else:
                edit.fail(f"no {pin} net with room for {register['name']}")
        report.write(f"register {plain(inst.getName())}: clock, reset and scan enable of {plain(near.getName())}'s tree, "
                     f"{candidates[0][0] / block.getDefUnits():.1f} um from the target\n")

        # a shortest chain takes it beside its nearest flop of the same group, clock tree and edge
        # (after that flop, so that the classes along the chain stay in their order), or at its
        # head where the chain's first group fires after the new flop's group
        group = None
        for line in chains_text:
            fields = line.split()
            if len(fields) == 4 and plain(fields[3]) == plain(near.getName()):
                group = fields[0]
                tree, edge = fields[1], fields[2]
        if group is None:
            edit.fail(f"{near.getName()} is in no chain")
        chains = []
        for index, line in enumerate(chains_text):
            fields = line.split()
            if fields and fields[0] == "chain":
                members = []
                for position in range(index + 1, len(chains_text)):
                    words = chains_text[position].split()
                    if len(words) != 4 or not chains_text[position].startswith("  "):
                        break
                    members.append((position, words))
                chains.append((int(fields[3]), index, fields, members))
        shortest = min(length for length, index, fields, members in chains)
        candidates = []
        for length, index, fields, members in chains:
            if length != shortest:
                continue
            groups = fields[fields.index("groups") + 1].split(",")
            if int(groups[0][1:]) < int(group[1:]):
                head = edit.inst(members[0][1][3])
                hx, hy = center(head)
                candidates.append((abs(hx - x) + abs(hy - y), index, fields, None, head))
            for k, (position, words) in enumerate(members[:-1]):
                if words[:3] != [group, tree, edge]:
                    continue
                flop = edit.inst(words[3])
                fx, fy = center(flop)
                candidates.append((abs(fx - x) + abs(fy - y), index, fields, k, edit.inst(members[k + 1][1][3])))
        if not candidates:
            edit.fail(f"no shortest chain can take a {group} flop")
        distance, index, fields, k, successor = min(candidates, key=lambda item: (item[0], item[1]))
        scan_in = successor.findITerm("SCD").getNet()
        edit.connect(edit.iterm(inst, "SCD"), scan_in)
        edit.connect(successor.findITerm("SCD"), edit.iterm(inst, "Q").getNet())
        fields[3] = str(int(fields[3]) + 1)
        if k is None:
            groups = fields[fields.index("groups") + 1]
            fields[fields.index("groups") + 1] = f"{group},{groups}"
            where = f"head of chain {fields[1]} ahead of {plain(successor.getName())}"
            line_at = index + 1
        else:
            members = [m for m in chains if m[1] == index][0][3]
            where = (f"chain {fields[1]} after {plain(members[k][1][3])} (place {k + 1}) and ahead of "
                     f"{plain(successor.getName())}")
            line_at = members[k][0] + 1
        chains_text[index] = " ".join(fields)
        chains_text.insert(line_at, f"  {group} {tree} {edge} {inst.getName()}")
        for position, line in enumerate(chains_text):
            words = line.split()
            if words[:1] == ["flops"]:
                chains_text[position] = f"flops {int(words[1]) + 1}"
            if words[:2] == ["group", group]:
                chains_text[position] = f"group {group} {int(words[2]) + 1}"
        report.write(f"register {plain(inst.getName())}: group {group}, {where}, "
                     f"{distance / block.getDefUnits():.1f} um from its neighbour\n")

    # placement targets; the router's stage legalizes them
    site_height = block.getRows()[0].getSite().getHeight()
    for inst in edit.new_insts:
        x, y = points[inst.getName()]
        inst.setLocation(int(x), int(y // site_height * site_height))
        inst.setPlacementStatus("PLACED")
        report.write(f"added {inst.getName()} {inst.getMaster().getName()} target "
                     f"{x / block.getDefUnits():.2f} {y / block.getDefUnits():.2f}\n")

    for name in sorted(edit.touched | edit.lost):
        net = block.findNet(name)
        if net is None or name not in before:
            continue
        now = pins_of(net)
        if now == before[name]:
            edit.touched.discard(name)
            edit.lost.discard(name)
        elif before[name] <= now:
            edit.lost.discard(name)
        else:
            edit.lost.add(name)
    # a net that lost a pin is routed again whole. one that only gained pins keeps its wire, and
    # the router adds their branches: on trial t38 a start net on a critical path, routed again
    # whole, came out 10 um longer on other layers with 21 fF more
    for name in sorted(edit.lost):
        net = block.findNet(name)
        if net is None:
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    with open(args.nets_out, "w") as handle:
        for name in sorted(edit.touched):
            if block.findNet(name) is not None:
                handle.write(f"{name} {'new' if name in edit.created else 'start'}\n")
    with open(args.loads_out, "w") as handle:
        for inst, pin in edit.loads:
            handle.write(f"{inst.getName()} {pin}\n")
    with open(args.cells_out, "w") as handle:
        for inst in edit.new_insts:
            handle.write(inst.getName() + "\n")
    with open(args.chains_out, "w") as handle:
        handle.write("\n".join(chains_text) + "\n")
    report.write(f"cells added {len(edit.new_insts)}, cells removed {sum(1 for r in removed if r[1] != DIODE)}, "
                 f"diodes removed {sum(1 for r in removed if r[1] == DIODE)}, nets touched {len(edit.touched)}\n")
    report.close()
    odb.write_db(db, args.out)


if __name__ == "__main__":
    main()
