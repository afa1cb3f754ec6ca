import argparse
import math
import re
import sys
import traceback

import odb

UTILIZATION_TARGET = 53.0
PAD_WIDTH = 80.0
PAD_DEPTH = 180.0
RING_OFFSET = 140.0
CHAINS = 8
CHANNEL_UM = 140.0
EDGE_BAND_UM = 50.0
EAST_BAND_UM = 100.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
BANK_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
TASK_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
GROUP_GATE = re.compile(r"(core|link|flash)_gate_g([0-3])\\?/u_cell$")
SYNC_FIRST = re.compile(r"stage1(\\?\[\d+\\?\])?")
SYNC_SECOND = re.compile(r"stage2(\\?\[\d+\\?\])?")

# side of each port, and supply pads per side (Integration notes, Package and board)
SIDES = {
    "west": [r"rx_data\[\d+\]", "rx_ctl", "rx_clk"],
    "north": ["core_clk", r"tx_data\[\d+\]", "tx_ctl", "tx_clk"],
    "east": [r"fa_\w+(\[\d+\])?"],
    "south": [r"fb_\w+(\[\d+\])?", "flash_clk", "rst_n", "test_mode", "scan_enable"],
}
SUPPLIES = {
    "west": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1},
    "north": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "east": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "south": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
}
ORIENTATION = {"bank0": "MX", "bank1": "R0", "bank2": "MX", "bank3": "R0", "bank4": "MX",
               "bank5": "R0", "bank6": "MX", "bank7": "R0", "replay": "MX", "task_ctx": "R0"}
FACING = [("bank0", "bank1"), ("bank2", "bank3"), ("bank4", "bank5"), ("bank6", "bank7")]


class Result:
    def __init__(self):
        self.lines = []
        self.misses = 0

    def check(self, name, ok, figure):
        self.lines.append(f"{'pass' if ok else 'MISS'} {name}: {figure}")
        if not ok:
            self.misses += 1

    def note(self, text):
        self.lines.append(f"note {text}")


def um(block, value):
    return value / block.getDefUnits()


def is_pad(inst):
    return inst.getMaster().getName().startswith("sg13g2_IOPad")


def port_pad(block, port):
    net = block.findNet(port)
    if net is None:
        raise RuntimeError(f"no net for port {port}")
    for iterm in net.getITerms():
        if is_pad(iterm.getInst()):
            return iterm.getInst()
    raise RuntimeError(f"no pad on port {port}")


def side_of(block, inst):
    die = block.getDieArea()
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distance = {"west": x - die.xMin(), "east": die.xMax() - x,
                "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distance, key=distance.get)


def along(block, inst, side):
    box = inst.getBBox()
    return box.xMin() if side in ("north", "south") else box.yMin()


def check_pads(block, result):
    sides_seen = {side: [] for side in SIDES}
    misplaced = []
    for bterm in block.getBTerms():
        port = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = [side for side, patterns in SIDES.items()
                    if any(re.fullmatch(pattern, port) for pattern in patterns)]
        if len(expected) != 1:
            raise RuntimeError(f"port {port} has no side in the pad table")
        pad = port_pad(block, port)
        side = side_of(block, pad)
        sides_seen[side].append((along(block, pad, side), port, pad))
        if side != expected[0]:
            misplaced.append(f"{port} on {side}, planned {expected[0]}")
    result.check("pad sides", not misplaced, "; ".join(misplaced) or "73 signal pads on their planned sides")

    supplies = {side: {} for side in SIDES}
    supply_pads = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
            side = side_of(block, inst)
            supplies[side][master] = supplies[side].get(master, 0) + 1
            supply_pads.append(inst)
    wrong = [f"{side} {supplies[side]}" for side in SIDES if supplies[side] != SUPPLIES[side]]
    result.check("supply pads per side", not wrong, "; ".join(wrong) or "as the pad table")

    north = sorted(sides_seen["north"] + [(along(block, pad, "north"), pad.getName(), pad)
                                          for pad in supply_pads if side_of(block, pad) == "north"],
                   key=lambda entry: entry[0])
    result.check("core_clk first from the northwest corner", north and north[0][1] == "core_clk",
                 north[0][1] if north else "no north pads")
    for side, clock, group in (("west", "rx_clk", r"rx_"), ("north", "tx_clk", r"tx_")):
        members = sorted([entry for entry in sides_seen[side] if entry[1].startswith(group)],
                         key=lambda entry: entry[0])
        index = [entry[1] for entry in members].index(clock)
        centre = (len(members) - 1) / 2
        result.check(f"{clock} centred in its group", abs(index - centre) <= 1,
                     f"position {index} of {len(members)}")

    # a supply pad never abuts another pad
    pads = [inst for inst in block.getInsts() if is_pad(inst)]
    abutting = []
    for supply in supply_pads:
        box = supply.getBBox()
        for other in pads:
            if other is supply:
                continue
            other_box = other.getBBox()
            touching_x = other_box.xMax() == box.xMin() or other_box.xMin() == box.xMax()
            touching_y = other_box.yMax() == box.yMin() or other_box.yMin() == box.yMax()
            overlap_x = other_box.xMin() < box.xMax() and other_box.xMax() > box.xMin()
            overlap_y = other_box.yMin() < box.yMax() and other_box.yMax() > box.yMin()
            if (touching_x and overlap_y) or (touching_y and overlap_x):
                abutting.append(f"{supply.getName()}|{other.getName()}")
    result.check("supply pads separated by I/O fillers", not abutting, "; ".join(abutting) or "none abut")
    return max(len(entries) + sum(1 for pad in supply_pads if side_of(block, pad) == side)
               for side, entries in sides_seen.items())


def macro(block, master, key):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and key in inst.getName()]
    if len(found) != 1:
        raise RuntimeError(f"{len(found)} instances of {master} match {key}")
    return found[0]


def check_macros(block, result, halo):
    core = block.getCoreArea()
    macros = {}
    for key in ORIENTATION:
        master = TASK_MASTER if key == "task_ctx" else BANK_MASTER
        macros[key] = macro(block, master, key)
    wrong = [f"{key} {inst.getOrient()}" for key, inst in macros.items() if inst.getOrient() != ORIENTATION[key]]
    result.check("macro orientation", not wrong, "; ".join(wrong) or "as planned")

    # the signal pins of R0 lie on the bottom edge, so a facing pair is MX below R0
    channels = []
    for lower, upper in FACING:
        gap = um(block, macros[upper].getBBox().yMin() - macros[lower].getBBox().yMax())
        channels.append(gap)
    result.check("pin channels", all(abs(gap - CHANNEL_UM) <= 10 for gap in channels),
                 ", ".join(f"{gap:.1f} um" for gap in channels))

    banks = [macros[f"bank{i}"] for i in range(8)]
    east_band = um(block, core.xMax() - max(bank.getBBox().xMax() for bank in banks))
    south_band = um(block, min(bank.getBBox().yMin() for bank in banks) - core.yMin())
    result.check("bank array in the south-east corner",
                 abs(east_band - EAST_BAND_UM) <= 10 and abs(south_band - EDGE_BAND_UM) <= 10,
                 f"east band {east_band:.1f} um, south band {south_band:.1f} um")

    outside = [key for key, inst in macros.items()
               if not (core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax()
                       and core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax())]
    result.check("macros inside the core", not outside, ", ".join(outside) or "all ten")

    # keep-outs: no cell inside a halo, no row across one, placement blockages in place
    margin = int(halo * block.getDefUnits())
    zones = []
    for inst in macros.values():
        box = inst.getBBox()
        zones.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    intruders = 0
    for inst in block.getInsts():
        if not inst.getMaster().isCore():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                break
    result.check("halos free of cells", intruders == 0, f"{intruders} cells inside a halo of {halo} um")
    rows_in_halo = 0
    for row in block.getRows():
        box = row.getBBox()
        for x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                rows_in_halo += 1
                break
    result.check("no rows in halos", rows_in_halo == 0, f"{rows_in_halo} rows")
    hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft() and blockage.getMaxDensity() in (0, 100)]
    rows_in_blockage = 0
    for blockage in hard:
        area = blockage.getBBox()
        for row in block.getRows():
            box = row.getBBox()
            if box.xMin() < area.xMax() and box.xMax() > area.xMin() and box.yMin() < area.yMax() and box.yMax() > area.yMin():
                rows_in_blockage += 1
    result.check("hard blockage over the halo gap between back-to-back banks", len(hard) >= 1 and rows_in_blockage == 0,
                 f"{len(hard)} hard blockages, {rows_in_blockage} rows under them")

    # the passage between the bank columns keeps its rows under soft blockages
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    rows_in_passage = 0
    for blockage in soft:
        area = blockage.getBBox()
        for row in block.getRows():
            box = row.getBBox()
            if box.xMin() >= area.xMin() and box.xMax() <= area.xMax() and box.yMin() < area.yMax() and box.yMax() > area.yMin():
                rows_in_passage += 1
    result.check("soft blockages with rows in the passage between the bank columns", len(soft) >= 4 and rows_in_passage > 0,
                 f"{len(soft)} soft blockages, {rows_in_passage} rows under them")
    return zones


def check_utilization(block, result, zones, pads_per_side):
    core = block.getCoreArea()
    free = core.dx() * core.dy()
    for x0, y0, x1, y1 in zones:
        width = min(x1, core.xMax()) - max(x0, core.xMin())
        height = min(y1, core.yMax()) - max(y0, core.yMin())
        free -= max(width, 0) * max(height, 0)
    # the specification's 53% (Floorplan) counts the netlist with its scan flops, and repair
    # buffers come on top
    cells = 0
    buffers = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or master.getType() == "CORE_SPACER" or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area = master.getWidth() * master.getHeight()
        if master.getName().startswith("sg13g2_buf_"):
            buffers += area
        else:
            cells += area
    utilization = 100.0 * cells / free
    result.note(f"utilization with repair buffers {100.0 * (cells + buffers) / free:.1f}%")
    die = um(block, block.getDieArea().dx())
    pad_limited = pads_per_side * PAD_WIDTH + 2 * (PAD_DEPTH + RING_OFFSET)
    # the die is the larger of the pad-limited size and the size that gives 53%
    oversized = die > pad_limited + 50 and utilization < UTILIZATION_TARGET - 2
    result.check("utilization of the core left by SRAMs and halos",
                 utilization <= UTILIZATION_TARGET + 2 and not oversized,
                 f"{utilization:.1f}% (target {UTILIZATION_TARGET:.0f}%), die {die:.0f} um, "
                 f"pad-limited {pad_limited:.0f} um")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_group(flop):
    iterm = flop.findITerm("CLK")
    inverted = False
    for _ in range(64):
        net = iterm.getNet()
        source = driver(net) if net else None
        if source is None:
            break
        inst = source.getInst()
        match = GROUP_GATE.search(inst.getName())
        if match:
            return int(match.group(2)), inverted
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_inv_"):
            inverted = not inverted
            iterm = inst.findITerm("A")
        elif master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate"):
            iterm = inst.findITerm("A")
        elif "lgcp" in master:
            iterm = inst.findITerm("CLK")
        elif master.startswith("sg13g2_mux2"):
            iterm = inst.findITerm("A1")
        else:
            break
    raise RuntimeError(f"clock of {flop.getName()} reaches no group gate")


def scan_data_loads(net):
    # repair buffers may sit between a flop's Q and the next SCD. after routing one hop on r16
    # crossed 16 wire buffers on its way to a flash capture register at the pads
    loads = []
    frontier = [net]
    for _ in range(64):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if iterm.getMTerm().getName() == "SCD" and master.startswith("sg13g2_sdfrbp"):
                    loads.append(inst)
                elif iterm.isInputSignal() and (master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")):
                    output = inst.findITerm("X").getNet()
                    if output:
                        following.append(output)
        frontier = following
    return loads


def reaches_pad(net, pad, depth=64):
    frontier = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if inst.getName() == pad.getName() and iterm.getMTerm().getName() == "c2p":
                    return True
                if iterm.isInputSignal() and inst.getMaster().isCore() and inst.getName() not in seen:
                    seen.add(inst.getName())
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet():
                            following.append(output.getNet())
        frontier = following
    return False


def check_chains(block, result):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdfrbp")]
    count = len(flops)
    groups = {flop.getName(): clock_group(flop) for flop in flops}
    sizes = [sum(1 for group, _ in groups.values() if group == g) for g in range(4)]
    quarter = count / 4
    result.check("shift groups within 2% of a quarter",
                 all(abs(size - quarter) <= 0.02 * quarter for size in sizes),
                 ", ".join(f"g{g} {size}" for g, size in enumerate(sizes)) + f" of {count}")

    chains = []
    visited = set()
    problems = []
    for c in range(CHAINS):
        port, bit = ("fa_dq", c) if c < 4 else ("fb_dq", c - 4)
        net = port_pad(block, f"{port}[{bit}]").findITerm("p2c").getNet()
        chain = []
        while True:
            scan_loads = scan_data_loads(net)
            if not scan_loads:
                break
            if len(scan_loads) > 1:
                problems.append(f"chain {c} forks at {net.getName()}")
                break
            flop = scan_loads[0]
            if flop.getName() in visited:
                problems.append(f"chain {c} loops at {flop.getName()}")
                break
            visited.add(flop.getName())
            chain.append(flop)
            net = flop.findITerm("Q").getNet()
        out_pad = port_pad(block, f"{port}[{bit + 4}]")
        if not chain or not reaches_pad(net, out_pad):
            problems.append(f"chain {c} does not reach {port}[{bit + 4}]")
        chains.append(chain)
    result.check("eight chains from fa_dq/fb_dq[3:0] to [7:4]", not problems, "; ".join(problems) or "traced")
    missing = count - len(visited)
    result.check("every scan flop on a chain", missing == 0, f"{missing} of {count} left out")

    lengths = [len(chain) for chain in chains]
    longer = count % CHAINS
    expected = sorted([math.ceil(count / CHAINS)] * longer + [count // CHAINS] * (CHAINS - longer))
    result.check("chain lengths: F mod 8 at ceil(F/8), the rest floor(F/8)", sorted(lengths) == expected,
                 ", ".join(str(length) for length in lengths))

    order_misses = []
    edge_misses = []
    sync_misses = []
    for c, chain in enumerate(chains):
        sequence = [groups[flop.getName()] for flop in chain]
        visits = [group for index, (group, _) in enumerate(sequence) if index == 0 or sequence[index - 1][0] != group]
        if visits != sorted(visits, reverse=True) or len(set(visits)) != len(visits):
            order_misses.append(f"chain {c} " + ",".join(f"g{g}" for g in visits))
        for index in range(1, len(sequence)):
            if sequence[index][0] == sequence[index - 1][0] and sequence[index][1] and not sequence[index - 1][1]:
                edge_misses.append(f"chain {c} at {chain[index].getName()}")
                break
        for index, flop in enumerate(chain):
            if not SYNC_FIRST.search(flop.getName()):
                continue
            q_net = flop.findITerm("Q").getNet()
            seconds = [iterm.getInst() for iterm in q_net.getITerms()
                       if iterm.getMTerm().getName() == "D" and SYNC_SECOND.search(iterm.getInst().getName())
                       and SYNC_FIRST.sub("", flop.getName()) == SYNC_SECOND.sub("", iterm.getInst().getName())]
            if not seconds:
                continue
            if index == len(chain) - 1:
                sync_misses.append(f"chain {c} ends on {flop.getName()}")
            elif chain[index + 1].getName() != seconds[0].getName():
                sync_misses.append(f"{flop.getName()} not followed by its second stage")
    result.check("chains visit groups in descending order, each once", not order_misses,
                 "; ".join(order_misses) or "g3 before g2 before g1 before g0")
    result.check("falling-edge flops first in each group segment", not edge_misses,
                 "; ".join(edge_misses) or "held")
    result.check("no chain ends on a synchronizer first stage, stages adjacent", not sync_misses,
                 "; ".join(sync_misses) or "held")


def check_layers(config, result):
    settings = {}
    with open(config) as text:
        for line in text:
            match = re.match(r"\s*(?:export\s+)?(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*[:?]?=\s*(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    result.check("signal routing layers within Metal1..Metal5", ok, f"{low}..{high} in {config}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--report")
    args = parser.parse_args()

    result = Result()
    try:
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
        check_layers(args.config, result)
        pads_per_side = check_pads(block, result)
        zones = check_macros(block, result, args.halo)
        check_utilization(block, result, zones, pads_per_side)
        check_chains(block, result)
    except Exception:
        result.lines.append("ERROR the check could not run:")
        result.lines.append(traceback.format_exc())
        result.misses = -1

    verdict = "PASS" if result.misses == 0 else ("ERROR" if result.misses < 0 else f"FAIL ({result.misses} misses)")
    result.lines.append(f"targets {verdict}")
    text = "\n".join(result.lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.exit(0 if result.misses == 0 else (2 if result.misses < 0 else 1))


main()
