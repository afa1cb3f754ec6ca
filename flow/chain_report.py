import argparse
import itertools
import math
import os
import re
import sys
import traceback

import odb

CHAINS = 8
TREE_OF_PAD = {"core_clk": "core", "rx_clk": "link", "flash_clk": "flash"}
GATE_NAME = re.compile(r"(core|link|flash)_gate_g([0-3])\\?/u_cell$")
SCAN_MASTER = re.compile(r"sg13g2_sdfrbp_\d+$")
LATCH_MASTER = re.compile(r"sg13g2_dl[hl]\w*_\d+$")
GATE_MASTER = re.compile(r"sg13g2_s?lgcp_\d+$")
REGISTER_MASTER = re.compile(r"sg13g2_df\w*_\d+$")
EQUATION = "Scan insertion, compression and ATPG, section 4.2, equation 1"


class Miss(Exception):
    pass


def chain_ports(c):
    port = "fa_dq" if c < CHAINS // 2 else "fb_dq"
    bit = c % (CHAINS // 2)
    return f"{port}[{bit}]", f"{port}[{bit + 4}]"


# cell functions
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
            if found:
                cell = found.group(1)
                functions[cell] = {}
                continue
            found = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                functions[cell][pin] = found.group(1)
    return functions


def python_expression(function):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return compile(re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("not", "and", "or")
                          else f"v['{m.group(1)}']", expression).strip(), function, "eval")


class Netlist:
    def __init__(self, functions):
        self.functions = functions
        self.compiled = {}
        self.memo = {}
        self.levels = {}
        self.state = {}

    def driver(self, net):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) > 1:
            raise Miss(f"net {net.getName()} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def input_net(self, inst, pin):
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            raise Miss(f"{inst.getName()} has no net on {pin}")
        return iterm.getNet()

    def pad_port(self, pad):
        iterm = pad.findITerm("pad")
        net = iterm.getNet() if iterm else None
        bterms = list(net.getBTerms()) if net else []
        return bterms[0].getName() if bterms else None

    def output_function(self, inst, pin):
        master = inst.getMaster().getName()
        if master not in self.compiled:
            pins = self.functions.get(master, {})
            self.compiled[master] = {name: python_expression(text) for name, text in pins.items()
                                     if not re.search(r"\b(IQN?|int_\w+)\b", text)}
        return self.compiled[master].get(pin)

    # 0, 1 or None for unknown
    def value(self, net):
        key = net.getId()
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = None
        result = self.evaluate(net)
        self.memo[key] = result
        return result

    def evaluate(self, net):
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            return None
        source = self.driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        pin = source.getMTerm().getName()
        if master.startswith("sg13g2_IOPad"):
            return self.levels.get(self.pad_port(inst))
        if inst.getName() in self.state:
            return self.state[inst.getName()] if pin == "Q" else 1 - self.state[inst.getName()]
        if GATE_MASTER.match(master):
            return 0 if self.gate_enable(inst) == 0 else None
        function = self.output_function(inst, pin)
        if function is None:
            return None
        inputs = {}
        unknown = []
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                name = iterm.getMTerm().getName()
                inputs[name] = self.value(iterm.getNet())
                if inputs[name] is None:
                    unknown.append(name)
        results = set()
        for choice in itertools.product((0, 1), repeat=len(unknown)):
            trial = dict(inputs)
            trial.update(zip(unknown, choice))
            try:
                results.add(int(bool(eval(function, {}, {"v": trial}))))
            except KeyError:
                return None
            if len(results) > 1:
                return None
        return results.pop()

    def gate_enable(self, gate):
        enable = self.value(self.input_net(gate, "GATE"))
        test = self.value(self.input_net(gate, "SCE")) if gate.findITerm("SCE") else 0
        if enable == 1 or test == 1:
            return 1
        if enable == 0 and test == 0:
            return 0
        return None

    def settle(self, levels, state=None):
        self.levels = levels
        self.state = dict(state) if state is not None else self.state
        self.memo = {}

    # clock path back to a gate or pad
    def clock_source(self, iterm):
        inverted = False
        for _ in range(128):
            source = self.driver(iterm.getNet()) if iterm.getNet() else None
            if source is None:
                raise Miss(f"clock path from {iterm.getInst().getName()} ends on an undriven net")
            inst = source.getInst()
            master = inst.getMaster().getName()
            if GATE_MASTER.match(master) or master.startswith("sg13g2_IOPad"):
                return inst, inverted
            if master.startswith("sg13g2_mux2"):
                select = self.value(self.input_net(inst, "S"))
                if select is None:
                    raise Miss(f"clock multiplexer {inst.getName()} has no fixed select")
                iterm = inst.findITerm("A1" if select else "A0")
                continue
            function = self.output_function(inst, source.getMTerm().getName())
            inputs = [i for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
            if function is None or len(inputs) != 1:
                raise Miss(f"clock path passes {master} {inst.getName()}")
            if eval(function, {}, {"v": {inputs[0].getMTerm().getName(): 0}}):
                inverted = not inverted
            iterm = inputs[0]
        raise Miss(f"clock path from {iterm.getInst().getName()} runs past 128 cells")

    # scan path back to a flop or pad
    def data_source(self, iterm):
        inverted = False
        passed = []
        for _ in range(64):
            net = iterm.getNet()
            source = self.driver(net) if net else None
            if source is None:
                raise Miss(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} traces to an undriven net")
            inst = source.getInst()
            master = inst.getMaster().getName()
            if SCAN_MASTER.match(master) or master.startswith("sg13g2_IOPad"):
                if source.getMTerm().getName() == "Q_N":
                    inverted = not inverted
                return inst, inverted, passed
            if LATCH_MASTER.match(master):
                passed.append(("latch", inst))
                iterm = inst.findITerm("D")
                continue
            function = self.output_function(inst, source.getMTerm().getName())
            if function is None:
                raise Miss(f"scan path passes {master} {inst.getName()}")
            inputs = {i.getMTerm().getName(): i for i in inst.getITerms()
                      if i.isInputSignal() and i.getNet() is not None}
            levels = {name: self.value(i.getNet()) for name, i in inputs.items()}
            free = [name for name, level in levels.items() if level is None]
            # the path is the one input that the output still depends on once test mode fixes the rest
            sensitive = []
            for name in free:
                others = [other for other in free if other != name]
                flips = set()
                for choice in itertools.product((0, 1), repeat=len(others)):
                    trial = dict(levels)
                    trial.update(zip(others, choice))
                    outputs = []
                    for bit in (0, 1):
                        trial[name] = bit
                        outputs.append(int(bool(eval(function, {}, {"v": trial}))))
                    if outputs[0] != outputs[1]:
                        flips.add(outputs[0] == 1)
                if flips:
                    sensitive.append((name, flips.pop() if len(flips) == 1 else None))
            if len(sensitive) != 1:
                raise Miss(f"scan path through {master} {inst.getName()} is not selected in test mode "
                           f"({len(sensitive)} live inputs)")
            name, flips = sensitive[0]
            if flips is None:
                raise Miss(f"scan path through {master} {inst.getName()} has no fixed polarity")
            if flips:
                inverted = not inverted
            kind = "buffer" if len(inputs) == 1 else "mux" if master.startswith("sg13g2_mux") else "gate"
            passed.append((kind, inst))
            iterm = inputs[name]
        raise Miss(f"scan path to {iterm.getInst().getName()} runs past 64 cells")


def port_pad(block, port):
    net = block.findNet(port)
    if net is None:
        raise Miss(f"no net on port {port}")
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
            return iterm.getInst()
    raise Miss(f"no pad on port {port}")


def read_stitched(path):
    chains = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("chain "):
                fields = line.split()
                chains.append({"length": int(fields[fields.index("length") + 1]), "in": fields[fields.index("in") + 1],
                               "out": fields[fields.index("out") + 1], "flops": []})
            elif line.startswith("  ") and chains and len(line.split()) == 4:
                group, tree, edge, name = line.split()
                chains[-1]["flops"].append((int(group[1]), tree, edge, name))
            elif not re.match(r"(flops|group) \S+$|group g\d \d+$", line.strip()):
                raise Miss(f"{path}:{number}: unparsed line")
    return chains


def main():
    parser = argparse.ArgumentParser(description="scan chains traced through the netlist of a database")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", help="the stitch stage's chains.txt to compare against")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--edit", help="a Python file run on the block in memory before the trace")
    arguments = parser.parse_args()

    lines = []
    misses = []

    def miss(text):
        misses.append(text)
        lines.append(f"MISS {text.replace(chr(92), '')}")

    def write():
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    try:
        for path in (arguments.odb, arguments.liberty) + ((arguments.chains,) if arguments.chains else ()):
            if not os.path.isfile(path):
                raise Miss(f"{path} not found")
        # the stitch writes its list before its database, so a newer list belongs to another run
        if arguments.chains and os.path.getmtime(arguments.chains) > os.path.getmtime(arguments.odb):
            raise Miss(f"{arguments.chains} is newer than {arguments.odb}, so they come from different runs")
        database = odb.dbDatabase.create()
        odb.read_db(database, arguments.odb)
        block = database.getChip().getBlock()
        if arguments.edit:
            exec(compile(open(arguments.edit).read(), arguments.edit, "exec"),
                 {"block": block, "odb": odb, "chains": arguments.chains})
        netlist = Netlist(read_functions(arguments.liberty))
        report(block, netlist, arguments, lines, miss)
    except Miss as error:
        miss(str(error))
    except Exception:
        miss("chain_report crashed: " + traceback.format_exc().strip().splitlines()[-1])
        traceback.print_exc()
    if not misses and not any(line.startswith("pass ") for line in lines):
        miss("no check ran")
    lines.insert(0, f"{'CHAINS PASS' if not misses else 'CHAINS FAIL'} {arguments.odb}, {len(misses)} misses")
    write()
    for line in lines:
        if line.startswith(("CHAINS", "MISS", "pass", "longest hop", "hops between")):
            print(line)
    sys.exit(1 if misses else 0)


def report(block, netlist, arguments, lines, miss):
    def check(name, ok, figure):
        if ok:
            lines.append(f"pass {name}: {figure.replace(chr(92), '')}")
        else:
            miss(f"{name}: {figure}")

    insts = list(block.getInsts())
    flops = [inst for inst in insts if SCAN_MASTER.match(inst.getMaster().getName())]
    gates = [inst for inst in insts if GATE_MASTER.match(inst.getMaster().getName())]
    registers = [inst for inst in insts if REGISTER_MASTER.match(inst.getMaster().getName())]
    count = len(flops)
    if count == 0:
        raise Miss("no scan flops in the database")
    shift_levels = {"test_mode": 1, "scan_enable": 1, "rst_n": 1}
    capture_levels = {"test_mode": 1, "scan_enable": 0, "rst_n": 1}

    # test clock and ring registers
    netlist.settle(shift_levels, {})
    for register in registers:
        root, inverted = netlist.clock_source(register.findITerm("CLK"))
        if netlist.pad_port(root) != "core_clk" or inverted:
            raise Miss(f"non-scan register {register.getName()} is not clocked by the rising test clock")

    # ring after rst_n
    netlist.settle({"test_mode": 1, "scan_enable": 0, "rst_n": 0}, {})
    for register in registers:
        if netlist.value(netlist.input_net(register, "RESET_B")) != 0:
            raise Miss(f"rst_n does not clear {register.getName()} in test mode")
    state = {register.getName(): 0 for register in registers}

    def clock(levels, state):
        netlist.settle(levels, state)
        opened = [gate.getName() for gate in gates if netlist.gate_enable(gate) == 1]
        unknown = [gate.getName() for gate in gates if netlist.gate_enable(gate) is None]
        if unknown:
            raise Miss(f"group gate {unknown[0]} has an unknown enable")
        following = {}
        for register in registers:
            level = netlist.value(netlist.input_net(register, "D"))
            if level is None:
                raise Miss(f"ring register {register.getName()} takes an unknown value")
            following[register.getName()] = level
        return opened, following

    # gate slots, capture order, unload
    slots = {}
    for test_clock in range(8):
        opened, state = clock(shift_levels, state)
        for name in opened:
            slots.setdefault(name, []).append(test_clock)
    group_of_gate = {}
    for gate in gates:
        fired = slots.get(gate.getName(), [])
        if fired and fired == [fired[0], fired[0] + 4] and fired[0] < 4:
            group_of_gate[gate.getName()] = fired[0]
    capture = []
    for test_clock in range(5):
        opened, state = clock(capture_levels, state)
        capture.append(opened)
    unload = {}
    for test_clock in range(4):
        opened, state = clock(shift_levels, state)
        for name in opened:
            unload.setdefault(name, []).append(test_clock)

    # tree of each gate, from its functional clock pad
    tree_of_gate = {}
    netlist.settle({"test_mode": 0, "scan_enable": 0, "rst_n": 1}, {})
    for gate in gates:
        root, _ = netlist.clock_source(gate.findITerm("CLK"))
        tree_of_gate[gate.getName()] = TREE_OF_PAD.get(netlist.pad_port(root))
    netlist.settle(shift_levels, {})
    for gate in gates:
        root, inverted = netlist.clock_source(gate.findITerm("CLK"))
        if gate.getName() in group_of_gate and (netlist.pad_port(root) != "core_clk" or inverted):
            raise Miss(f"group gate {gate.getName()} does not take the rising test clock in test mode")

    group_gates = sorted(group_of_gate, key=lambda name: (group_of_gate[name], name))
    lines.append("")
    lines.append("group gates, from the shift_phase ring simulated in the database with test_mode and scan_enable high")
    lines.append(f"{'gate':44} {'tree':6} {'group':6} test clocks that open it, counted from 0 at scan_enable rising")
    for name in group_gates:
        lines.append(f"{name.replace(chr(92), ''):44} {tree_of_gate[name]:6} g{group_of_gate[name]:<5} "
                     f"{' '.join(str(k) for k in slots[name])}")
    named = [name for name in group_gates if not GATE_NAME.search(name)
             or GATE_NAME.search(name).groups() != (tree_of_gate[name], str(group_of_gate[name]))]
    check("twelve group gates, one shift slot each",
          len(group_gates) == 12 and len({group_of_gate[name] for name in group_gates}) == 4,
          f"{len(group_gates)} gates in slots {sorted({group_of_gate[n] for n in group_gates})}")
    check("group gate names agree with the traced tree and slot", not named,
          ", ".join(named) or "all twelve")
    others = [gate.getName() for gate in gates if gate.getName() not in group_of_gate and slots.get(gate.getName())]
    check("no other clock gate opens in shift", not others, ", ".join(others) or "none")

    lines.append("")
    lines.append("capture, from the same simulation with scan_enable low after a whole number of shift cycles")
    capture_trees = []
    for index, opened in enumerate(capture):
        trees = sorted({tree_of_gate.get(name) or "other" for name in opened})
        groups = sorted({group_of_gate[name] for name in opened if name in group_of_gate})
        capture_trees.append(trees)
        lines.append(f"capture clock {index + 1}: {', '.join(trees) or 'no tree'}"
                     + (f" (groups {', '.join(f'g{g}' for g in groups)})" if groups else ""))
    check("capture pulses one whole tree a test clock, then none",
          [len(trees) for trees in capture_trees[:3]] == [1, 1, 1] and not any(capture_trees[3:])
          and all(len(capture[k]) == 4 for k in range(3)),
          " then ".join(",".join(trees) or "none" for trees in capture_trees))
    out_of_step = [name for name in group_gates if unload.get(name) != [group_of_gate[name]]]
    check("shift after capture starts on g0 again", not out_of_step and len(unload) == len(group_gates),
          ", ".join(out_of_step) or "every gate in its own slot")

    # group and edge of each flop
    netlist.settle(shift_levels, {})
    group = {}
    for flop in flops:
        gate, inverted = netlist.clock_source(flop.findITerm("CLK"))
        if gate.getName() not in group_of_gate:
            raise Miss(f"clock of {flop.getName()} comes from {gate.getName()}, not a group gate")
        group[flop.getName()] = (group_of_gate[gate.getName()], tree_of_gate[gate.getName()],
                                 "fall" if inverted else "rise")

    # scan enable and reset
    def levels_at(levels, pin):
        netlist.settle(levels, {})
        return [netlist.value(netlist.input_net(flop, pin)) for flop in flops]

    enables = list(zip(levels_at(shift_levels, "SCE"), levels_at(capture_levels, "SCE")))
    enable_misses = [flop.getName() for flop, pair in zip(flops, enables) if pair != (1, 0)]
    check("SCE follows scan_enable at every scan flop", not enable_misses,
          f"{count - len(enable_misses)} of {count}"
          + (f", first other {enable_misses[0]}" if enable_misses else ""))
    reset_levels = {"test_mode": 1, "scan_enable": 1, "rst_n": 0}
    resets = list(zip(levels_at(shift_levels, "RESET_B"), levels_at(reset_levels, "RESET_B")))
    following_reset = sum(1 for pair in resets if pair == (1, 0))
    without_reset = sum(1 for pair in resets if pair == (1, 1))
    reset_misses = [flop.getName() for flop, pair in zip(flops, resets) if pair not in ((1, 0), (1, 1))]
    check("RESET_B follows rst_n in test mode or is tied inactive", not reset_misses,
          f"{following_reset} follow rst_n, {without_reset} have no reset"
          + (f", {len(reset_misses)} other, first {reset_misses[0]}" if reset_misses else ""))

    # pads and memories in test mode
    held = {"tx_data": 0, "tx_ctl": 1, "tx_clk": 0, "ce_n": 1, "cle": 0, "ale": 0, "we_n": 1, "re_n": 1,
            "wp_n": 0, "dqs": 0}
    pads = sorted((netlist.pad_port(inst), inst) for inst in insts
                  if inst.getMaster().getName().startswith("sg13g2_IOPad") and inst.findITerm("c2p") is not None
                  and netlist.pad_port(inst))
    scenarios = [shift_levels, capture_levels, {"test_mode": 1, "scan_enable": 0, "rst_n": 0}]
    table = {}
    for index, levels in enumerate(scenarios):
        netlist.settle(levels, {})
        for port, pad in pads:
            enable = pad.findITerm("c2p_en")
            table.setdefault(port, []).append((netlist.value(pad.findITerm("c2p").getNet()),
                                               netlist.value(enable.getNet()) if enable is not None else 1))
    lines.append("")
    lines.append("output pads in test mode: level at c2p (x where it follows a register), output enable")
    lines.append(f"{'port':12} {'shift':8} {'capture':8} {'rst_n low':9}")
    pad_misses = []
    for port, _ in pads:
        cells = ["x" if level is None else str(level) for level, _ in table[port]]
        enables = ["off" if enable == 0 else "on" if enable == 1 else "x" for _, enable in table[port]]
        lines.append(f"{port:12} " + " ".join(f"{level + ' ' + on:8}" if on == "on" else f"{'input':8}"
                                              for level, on in zip(cells, enables)))
        stem = re.sub(r"\[\d+\]$", "", re.sub(r"^f[ab]_", "", port))
        bit = int(re.search(r"\[(\d+)\]$", port).group(1)) if re.search(r"\[(\d+)\]$", port) else None
        if stem == "dq":
            if set(enables) != ({"on"} if bit >= 4 else {"off"}):
                pad_misses.append(f"{port} enable {','.join(enables)}")
        elif stem in held and ({level for level, _ in table[port]} != {held[stem]} or set(enables) != {"on"}):
            pad_misses.append(f"{port} {','.join(cells)}")
        elif stem not in held:
            pad_misses.append(f"{port} has no test-mode level in the list")
    check("functional outputs held and DQ directions fixed in test mode", not pad_misses,
          "; ".join(pad_misses) or f"{len(pads)} output pads")
    netlist.settle(shift_levels, {})
    memory_misses = []
    memories = 0
    for inst in insts:
        if inst.getMaster().isBlock():
            memories += 1
            for iterm in inst.getITerms():
                if iterm.getMTerm().getName().endswith("_MEN") and iterm.getNet() is not None \
                        and netlist.value(iterm.getNet()) != 0:
                    memory_misses.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check("memory enables off in shift", memories > 0 and not memory_misses,
          f"{memories} memories" + (f", enabled {', '.join(memory_misses)}" if memory_misses else ""))

    # predecessor through SCD
    netlist.settle(shift_levels, {})
    previous = {}
    heads = {}
    through = {}
    for flop in flops:
        source, inverted, passed = netlist.data_source(flop.findITerm("SCD"))
        through[flop.getName()] = passed
        if inverted:
            raise Miss(f"scan path into {flop.getName()} inverts")
        if source.getMaster().getName().startswith("sg13g2_IOPad"):
            port = netlist.pad_port(source)
            if port in heads:
                raise Miss(f"{port} feeds both {heads[port]} and {flop.getName()}")
            heads[port] = flop.getName()
        else:
            previous[flop.getName()] = source.getName()
    following = {}
    for flop, source in previous.items():
        if source in following:
            raise Miss(f"chain forks after {source}: {following[source]} and {flop}")
        following[source] = flop

    # chains
    chains = []
    placed = {}
    for c in range(CHAINS):
        port_in, port_out = chain_ports(c)
        if port_in not in heads:
            raise Miss(f"chain {c}: no scan flop takes {port_in}")
        order = [heads[port_in]]
        while order[-1] in following:
            if following[order[-1]] in placed or following[order[-1]] in order:
                raise Miss(f"chain {c} loops at {following[order[-1]]}")
            order.append(following[order[-1]])
        for position, name in enumerate(order):
            placed[name] = (c, position)
        pad = port_pad(block, port_out)
        source, inverted, passed = netlist.data_source(pad.findITerm("c2p"))
        chains.append({"in": port_in, "out": port_out, "flops": order, "tail": source.getName(), "tail_path": passed,
                       "inverted": inverted})
    stray = [port for port in heads if port not in [chain_ports(c)[0] for c in range(CHAINS)]]
    if stray:
        raise Miss(f"scan flops take {', '.join(stray)}, which is no chain input")

    # figures
    lengths = [len(chain["flops"]) for chain in chains]
    longest = math.ceil(count / CHAINS)
    long_chains = count % CHAINS
    expected = [longest if c < long_chains else count // CHAINS for c in range(CHAINS)]
    sizes = [sum(1 for g, _, _ in group.values() if g == k) for k in range(4)]
    falling = [sum(1 for g, _, edge in group.values() if g == k and edge == "fall") for k in range(4)]
    masters = {}
    for flop in flops:
        masters[flop.getMaster().getName()] = masters.get(flop.getMaster().getName(), 0) + 1

    lines.append("")
    lines.append(f"scan flops {count} ({', '.join(f'{m} {n}' for m, n in sorted(masters.items()))})")
    lines.append(f"{EQUATION}: MCL = total flops / chains, rounded up")
    lines.append(f"  MCL = ceil({count} / {CHAINS}) = ceil({count / CHAINS:g}) = {longest}")
    lines.append(f"  {count} mod {CHAINS} = {long_chains} chains at {longest}, "
                 f"{CHAINS - long_chains} at floor({count} / {CHAINS}) = {count // CHAINS}, "
                 f"chains 0 to {long_chains - 1} the long ones as the stitch assigns them")
    lines.append(f"  {long_chains} x {longest} + {CHAINS - long_chains} x {count // CHAINS} = "
                 f"{long_chains * longest + (CHAINS - long_chains) * (count // CHAINS)}")
    lines.append(f"shift cycles a pattern: {max(lengths)} of four test clocks each, {4 * max(lengths)} test clocks")
    lines.append("")
    trees = ("core", "link", "flash")
    lines.append(f"{'group':6} {'flops':>6} {'falling':>8} {'share':>7} " + " ".join(f"{tree:>6}" for tree in trees))
    for k in range(4):
        lines.append(f"g{k:<5} {sizes[k]:6} {falling[k]:8} {100.0 * sizes[k] / count:6.2f}% "
                     + " ".join(f"{sum(1 for g, t, _ in group.values() if g == k and t == tree):6}" for tree in trees))
    lines.append(f"{'all':6} {count:6} {sum(falling):8} {'':7} "
                 + " ".join(f"{sum(1 for _, t, _ in group.values() if t == tree):6}" for tree in trees))
    lines.append("")
    lines.append(f"{'chain':6} {'scan-in':9} {'scan-out':9} {'length':>6} {'groups':12} {'first':6} {'last':6} "
                 "path back from the scan-out pad")
    for c, chain in enumerate(chains):
        visits = []
        for name in chain["flops"]:
            if not visits or visits[-1] != group[name][0]:
                visits.append(group[name][0])
        chain["visits"] = visits
        path = ", ".join(f"{kind} {inst.getMaster().getName()}" for kind, inst in chain["tail_path"]) or "direct"
        lines.append(f"{c:<6} {chain['in']:9} {chain['out']:9} {len(chain['flops']):6} "
                     f"{','.join(f'g{g}' for g in visits):12} g{group[chain['flops'][0]][0]:<5} "
                     f"g{group[chain['flops'][-1]][0]:<5} {path}")
    hops = [passed for passed in through.values() if passed]
    latches = sum(1 for passed in hops for kind, _ in passed if kind == "latch")
    lines.append(f"scan paths between flops or from a pad: {len(hops)} pass buffers or delay cells "
                 f"({sum(len(passed) for passed in hops)} cells), {latches} lockup latches")

    # hops between flops, Manhattan between instance locations
    dbu = block.getDbUnitsPerMicron()
    location = {flop.getName(): flop.getLocation() for flop in flops}
    lengths_um = {}
    for name, source in previous.items():
        (x, y), (source_x, source_y) = location[name], location[source]
        lengths_um[name] = (abs(x - source_x) + abs(y - source_y)) / dbu
    if not lengths_um:
        raise Miss("no hop between two scan flops traced")
    longest_hop = max(lengths_um, key=lambda name: (lengths_um[name], name))
    buffered = [name for name in lengths_um if any(kind == "buffer" for kind, _ in through[name])]
    where = "chain {} position {}".format(*placed[longest_hop]) if longest_hop in placed else "on no chain"
    lines.append(f"longest hop between flops: {lengths_um[longest_hop]:.1f} um, {where}, "
                 f"from {previous[longest_hop].replace(chr(92), '')} to {longest_hop.replace(chr(92), '')} "
                 f"({len(through[longest_hop])} cells on it)")
    lines.append(f"hops between flops with a buffer or delay cell on them: {len(buffered)} of {len(lengths_um)}")
    lines.append("")

    # checks
    unplaced = [flop.getName() for flop in flops if flop.getName() not in placed]
    check("every scan flop on exactly one chain", not unplaced and len(placed) == count,
          f"{len(placed)} of {count} on chains" + (f", first left out {unplaced[0]}" if unplaced else ""))
    for c, chain in enumerate(chains):
        check(f"chain {c} length {lengths[c]}", lengths[c] == expected[c], f"equation 1 gives {expected[c]}")
    tails = [c for c, chain in enumerate(chains) if chain["tail"] != chain["flops"][-1] or chain["inverted"]]
    check("every chain's last flop drives its scan-out pad in test mode", not tails,
          ", ".join(f"chain {c} out from {chains[c]['tail']}" for c in tails) or "eight")
    order_misses = [f"chain {c} " + ",".join(f"g{g}" for g in chain["visits"]) for c, chain in enumerate(chains)
                    if chain["visits"] != sorted(set(chain["visits"]), reverse=True)]
    check("chains visit the groups in descending firing order, each once", not order_misses,
          "; ".join(order_misses) or "held")
    edge_misses = []
    for c, chain in enumerate(chains):
        for index in range(1, len(chain["flops"])):
            before, after = group[chain["flops"][index - 1]], group[chain["flops"][index]]
            if before[0] == after[0] and before[2] == "rise" and after[2] == "fall":
                edge_misses.append(f"chain {c} position {index}")
        if group[chain["flops"][0]][2] == "fall":
            edge_misses.append(f"chain {c} starts on a falling-edge flop")
    check("falling-edge flops lead their group's segment", not edge_misses, "; ".join(edge_misses) or "held")

    # the stitch stage's own list
    if arguments.chains:
        stitched = read_stitched(arguments.chains)
        check("chains.txt lists eight chains", len(stitched) == CHAINS, f"{len(stitched)} in {arguments.chains}")
        for c, (chain, listed) in enumerate(zip(chains, stitched)):
            names = [entry[3] for entry in listed["flops"]]
            check(f"chain {c} length agrees with chains.txt", len(chain["flops"]) == len(names) == listed["length"],
                  f"traced {len(chain['flops'])}, chains.txt {listed['length']}")
            check(f"chain {c} pins agree with chains.txt", (chain["in"], chain["out"]) == (listed["in"], listed["out"]),
                  f"traced {chain['in']} to {chain['out']}, chains.txt {listed['in']} to {listed['out']}")
            differ = next((k for k in range(max(len(names), len(chain["flops"])))
                           if k >= len(names) or k >= len(chain["flops"]) or names[k] != chain["flops"][k]), None)
            check(f"chain {c} shift order agrees with chains.txt", differ is None,
                  "every position" if differ is None else
                  f"position {differ} traced {chain['flops'][differ] if differ < len(chain['flops']) else 'nothing'}, "
                  f"chains.txt {names[differ] if differ < len(names) else 'nothing'}")
            relisted = [k for k, entry in enumerate(listed["flops"])
                        if k < len(chain["flops"]) and entry[3] == chain["flops"][k] and entry[:3] != group[entry[3]]]
            check(f"chain {c} groups and edges agree with chains.txt", not relisted,
                  "every flop" if not relisted else f"{len(relisted)} differ, first at position {relisted[0]}")
    else:
        miss("no chains.txt given to compare against")

    # flops in shift order
    lines.append("")
    for c, chain in enumerate(chains):
        lines.append(f"chain {c} in {chain['in']} out {chain['out']} length {len(chain['flops'])}")
        lines.append(f"  {'position':>8} {'group':5} {'edge':4} {'tree':5} flop (cells on the scan path ahead of it)")
        for position, name in enumerate(chain["flops"]):
            g, tree, edge = group[name]
            last = group[chain["flops"][position - 1]] if position > 0 else None
            if last and last[0] != g:
                lines.append(f"  -- g{last[0]} to g{g} from position {position}")
            elif last and last[1] != tree:
                lines.append(f"  -- {last[1]} tree to {tree} tree within g{g} from position {position}")
            passed = through[name]
            note = f" ({len(passed)} {'cell' if len(passed) == 1 else 'cells'}: " \
                   f"{', '.join(sorted({inst.getMaster().getName() for _, inst in passed}))})" if passed else ""
            lines.append(f"  {position:8} g{g:<4} {edge:4} {tree:5} {name.replace(chr(92), '')}{note}")
        lines.append("")


if __name__ == "__main__":
    main()
