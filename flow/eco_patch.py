#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

Compares the released synthesized netlist with the one synthesized from the patched RTL, and
writes the cells that the patched logic needs beyond what the released netlist already has,
the register pins that change their driver, and the released cells that are left with no load.
Both netlists are simulated on the same random values at the leaves (ports, pad and macro
outputs, registers by output net or name), and a net of the new netlist whose values equal
those of a released net, with enough ones and zeros to tell them apart, is taken as that net.
A register, macro or output pin whose driving net finds no such match has its fan-in cone taken
from the new netlist as far as matched nets. The sign-off's equivalence proof checks the result.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

CELL_RE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN_RE = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?$")
ASSIGN_RE = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;$")
PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;")


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def expand(text):
    bits = []
    for item in re.findall(r"\\\S+\s|[^,\s]+", text):
        item = item.strip()
        match = re.match(r"^(\d+)'([bh])([0-9a-fA-F]+)$", item)
        if match:
            width = int(match.group(1))
            value = int(match.group(3), 2 if match.group(2) == "b" else 16)
            bits.extend(f"1'b{(value >> bit) & 1}" for bit in reversed(range(width)))
        else:
            bits.append(clean(item))
    return bits


def direction_of(directions, kind, pin):
    return directions[kind].get(pin, directions[kind].get(pin.split("[")[0]))


def read_liberty(paths):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    sequential.add(cell)
                if cell and re.match(r"\s*clock_gating_integrated_cell", line):
                    sequential.add(cell)
    return directions, functions, sequential


def read_netlist(path):
    cells = {}
    aliases = []
    ports = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is not None:
                match = PIN_RE.match(line)
                if match:
                    pin, value = match.group(1), match.group(2).strip()
                    if value.startswith("{"):
                        bits = expand(value[1:-1])
                        for index, bit in enumerate(reversed(bits)):
                            cells[current][1][f"{pin}[{index}]"] = bit
                    else:
                        cells[current][1][pin] = clean(value)
                    continue
                if line.strip().startswith(");"):
                    current = None
                continue
            match = PORT_RE.match(line)
            if match:
                name = clean(match.group(5))
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
                continue
            match = ASSIGN_RE.match(line)
            if match:
                aliases.append((clean(match.group(1)), clean(match.group(2))))
                continue
            match = CELL_RE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "reg", "assign"):
                current = clean(match.group(2))
                cells[current] = (match.group(1), {})
    return cells, aliases, ports


def base_name(instance):
    return instance.split("$")[0]


def symmetric_key(pins):
    groups = defaultdict(list)
    for pin, net in pins:
        group = re.sub(r"\d+$", "", pin) if re.match(r"^[A-Z]\d+$", pin) else ("IN" if re.match(r"^[A-D]$", pin) else pin)
        groups[group].append(net)
    return tuple(sorted((group, tuple(sorted(nets))) for group, nets in groups.items()))


class Netlist:
    def __init__(self, path, directions, sequential):
        self.path = path
        self.cells, aliases, self.ports = read_netlist(path)
        self.directions = directions
        self.sequential = sequential
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            if kind not in directions and not pins:
                continue
            if kind not in directions:
                raise SystemExit(f"eco_patch: no Liberty for cell type {kind} ({name})")
            for pin, net in pins.items():
                direction = direction_of(directions, kind, pin)
                if direction is None:
                    raise SystemExit(f"eco_patch: {kind} has no pin {pin}")
                net = self.resolve(net)
                pins[pin] = net
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.registers = {}
        self.cells = {name: cell for name, cell in self.cells.items() if cell[0] in directions}
        for name, (kind, pins) in self.cells.items():
            if kind in sequential:
                self.registers.setdefault(base_name(name), []).append(name)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def is_buffer(self, name):
        kind = self.cells[name][0]
        return kind.startswith("sg13g2_buf_")

    def through_buffers(self, net):
        while net in self.driver:
            name, pin = self.driver[net]
            if not self.is_buffer(name):
                break
            net = self.cells[name][1]["A"]
        return net

    def kind_of(self, name):
        return self.cells[name][0]



PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
MARGIN = 32


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", text)
    python = []
    for token in tokens:
        if token == "!":
            python.append("~")
        elif token == "*":
            python.append("&")
        elif token == "+":
            python.append("|")
        elif token in "^()":
            python.append(token)
        elif token == "1":
            python.append("M")
        elif token == "0":
            python.append("0")
        else:
            python.append(f"v[{token!r}]")
    return compile(" ".join(python), text, "eval")


def random_word(generator):
    # a quarter of the patterns leans to ones, a quarter to zeros, so that wide gates switch
    quarter = PATTERNS // 4
    even = generator.getrandbits(2 * quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    return even | (high << (2 * quarter)) | (low << (3 * quarter))


def is_auto(net):
    return re.match(r"^_\d+_$", net) is not None


def main():
    import random

    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    directions, functions, sequential = read_liberty(args.lib)
    compiled = {}
    for kind, pins in functions.items():
        if kind not in sequential:
            compiled[kind] = {pin: compile_function(text) for pin, text in pins.items()}
    old = Netlist(args.old, directions, sequential)
    new = Netlist(args.new, directions, sequential)
    generator = random.Random(args.seed)
    leaf_values = {}

    def leaf(key):
        if key not in leaf_values:
            leaf_values[key] = random_word(generator)
        return leaf_values[key]

    def hard(kind):
        return kind in sequential or kind.startswith("RM_") or "IOPad" in kind

    def register_key(netlist, name):
        kind, pins = netlist.cells[name]
        outputs = [net for pin, net in sorted(pins.items()) if direction_of(directions, kind, pin) == "output"]
        named = [net for net in outputs if not is_auto(net)]
        return "net:" + named[0] if named else "cell:" + base_name(name)

    # registers of both netlists by output net, else by name
    old_keys = {register_key(old, n): n for n, (k, p) in old.cells.items() if k in sequential}
    new_keys = {register_key(new, n): n for n, (k, p) in new.cells.items() if k in sequential}
    reused = {}
    added_registers = []
    fresh = set()
    old_free = {base_name(old_keys[key]): old_keys[key] for key in old_keys if key not in new_keys}
    for key, name in new_keys.items():
        if key in old_keys:
            if new.kind_of(name) != old.kind_of(old_keys[key]):
                raise SystemExit(f"eco_patch: register {key} changes type")
            if name != old_keys[key]:
                reused[name] = old_keys[key]
            continue
        fresh.add(name)
        if base_name(name) in old_free and old.kind_of(old_free[base_name(name)]) == new.kind_of(name):
            reused[name] = old_free.pop(base_name(name))
        else:
            added_registers.append(name)
    removed_registers = sorted(old_free.values())

    def simulate(netlist, keys, own):
        values = {"1'b0": 0, "1'b1": MASK}
        for port, direction in netlist.ports.items():
            if direction != "output":
                values[netlist.resolve(port)] = leaf("port:" + port)
        for name, (kind, pins) in netlist.cells.items():
            if not hard(kind):
                continue
            for pin, net in pins.items():
                if direction_of(directions, kind, pin) != "output":
                    continue
                if kind in sequential:
                    key = own(name)
                    base = leaf(key)
                    values[net] = (~base & MASK) if pin.endswith("_N") else base
                else:
                    values[net] = leaf(f"pin:{name}/{pin}")
        order = topological(netlist)
        for name in order:
            kind, pins = netlist.cells[name]
            inputs = {pin: values[net] for pin, net in pins.items() if direction_of(directions, kind, pin) == "input"}
            for pin, net in pins.items():
                if direction_of(directions, kind, pin) == "output":
                    values[net] = eval(compiled[kind][pin], {"M": MASK}, {"v": inputs}) & MASK
        return values, order

    def topological(netlist):
        gates = [n for n, (k, p) in netlist.cells.items() if not hard(k)]
        gate_set = set(gates)
        users = defaultdict(list)
        pending = {}
        for name in gates:
            kind, pins = netlist.cells[name]
            count = 0
            for pin, net in pins.items():
                if direction_of(directions, kind, pin) == "input" and net in netlist.driver and netlist.driver[net][0] in gate_set:
                    users[netlist.driver[net][0]].append(name)
                    count += 1
            pending[name] = count
        ready = [n for n in gates if pending[n] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(gates):
            raise SystemExit(f"eco_patch: combinational loop in {netlist.path}")
        return order

    old_values, old_order = simulate(old, old_keys, lambda name: register_key(old, name))
    new_values, new_order = simulate(new, new_keys, lambda name: "fresh:" + name if name in fresh else register_key(new, name))

    # released nets by their values, the driver of each preferred over a buffer
    index = {}
    for net, value in old_values.items():
        ones = bin(value).count("1")
        if MARGIN <= ones <= PATTERNS - MARGIN and net in old.driver:
            canonical = old.through_buffers(net)
            index.setdefault(value, canonical)

    # nets that depend on a new or reused register take no match
    tainted = set()
    for name in new.cells:
        if name in fresh:
            for pin, net in new.cells[name][1].items():
                if direction_of(directions, new.kind_of(name), pin) == "output":
                    tainted.add(net)
    for name in new_order:
        kind, pins = new.cells[name]
        if any(net in tainted for pin, net in pins.items() if direction_of(directions, kind, pin) == "input"):
            for pin, net in pins.items():
                if direction_of(directions, kind, pin) == "output":
                    tainted.add(net)

    mapping = {"1'b0": "1'b0", "1'b1": "1'b1"}
    for port, direction in new.ports.items():
        if direction != "output" and port in old.ports:
            mapping[new.resolve(port)] = old.resolve(port)
    for name, (kind, pins) in new.cells.items():
        if not hard(kind) or name in fresh:
            continue
        old_name = reused.get(name, name)
        for pin, net in pins.items():
            if direction_of(directions, kind, pin) == "output":
                mapping[net] = old.through_buffers(old.cells[old_name][1][pin])
    for name in new_order:
        kind, pins = new.cells[name]
        for pin, net in pins.items():
            if direction_of(directions, kind, pin) == "output" and net not in tainted and net not in mapping:
                if new_values[net] in index:
                    mapping[net] = index[new_values[net]]

    # sinks: register, macro and pad inputs, and output ports
    changed = []
    for name, (kind, pins) in new.cells.items():
        if not hard(kind):
            continue
        if name in added_registers:
            changed.extend((name, pin, net) for pin, net in pins.items() if direction_of(directions, kind, pin) == "input")
            continue
        old_name = reused.get(name, name)
        if old_name not in old.cells:
            raise SystemExit(f"eco_patch: {name} is not in the released netlist")
        for pin, net in pins.items():
            if direction_of(directions, kind, pin) != "input":
                continue
            released = old.cells[old_name][1][pin]
            if net in tainted or new_values[net] != old_values[released]:
                changed.append((name, pin, net))
    for port, direction in new.ports.items():
        if direction == "output":
            net = new.resolve(port)
            if net in tainted or new_values[net] != old_values[old.resolve(port)]:
                changed.append(("port", port, net))

    # cones of the changed sinks as far as matched nets
    needed = []
    seen = set()
    stack = [net for sink, pin, net in changed]
    while stack:
        net = stack.pop()
        if net in mapping or net in seen:
            continue
        seen.add(net)
        if net not in new.driver:
            raise SystemExit(f"eco_patch: net {net} has no driver and no match")
        name, pin = new.driver[net]
        if hard(new.kind_of(name)):
            continue
        needed.append(name)
        stack.extend(net for pin, net in new.cells[name][1].items()
                     if direction_of(directions, new.kind_of(name), pin) == "input")

    def reference(net):
        if net in mapping:
            old_net = mapping[net]
            if old_net.startswith("1'"):
                return {"constant": old_net}
            if old_net in old.ports and old_net not in old.driver:
                return {"port": old_net}
            driver = old.driver[old_net]
            return {"instance": driver[0], "pin": driver[1]}
        if net in new.driver and hard(new.kind_of(new.driver[net][0])):
            name, pin = new.driver[net]
            if name in added_registers:
                return {"register": base_name(name), "pin": pin}
            return {"instance": reused.get(name, name), "pin": pin}
        if net in new.driver and new.is_buffer(new.driver[net][0]):
            return reference(new.cells[new.driver[net][0]][1]["A"])
        return {"net": "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")}

    added = []
    for name in needed:
        kind, pins = new.cells[name]
        if new.is_buffer(name):
            continue
        added.append({"name": "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_"), "type": kind,
                      "pins": {pin: reference(net) for pin, net in pins.items()}})
    registers = []
    for name in added_registers:
        kind, pins = new.cells[name]
        registers.append({"name": base_name(name), "source": name, "type": kind,
                          "pins": {pin: reference(net) for pin, net in pins.items()}})
    sinks = []
    for name, pin, net in changed:
        if name in added_registers:
            continue
        sinks.append({"instance": reused.get(name, name), "pin": pin, "driver": reference(net)})

    # released gates that the new connections leave with no load
    live_loads = defaultdict(int)
    for net, loads in old.loads.items():
        live_loads[net] = len(loads)
    used = set()
    for item in added + registers:
        for ref in item["pins"].values():
            if "instance" in ref:
                used.add(ref["instance"])
    for sink in sinks:
        if "instance" in sink["driver"]:
            used.add(sink["driver"]["instance"])
    stack = []
    for sink in sinks:
        if sink["instance"] != "port":
            stack.append(old.cells[sink["instance"]][1][sink["pin"]])
    for register in removed_registers:
        for pin, net in old.cells[register][1].items():
            if direction_of(directions, old.kind_of(register), pin) == "input":
                stack.append(net)
    removed = []
    while stack:
        net = stack.pop()
        live_loads[net] -= 1
        if live_loads[net] > 0 or net not in old.driver or net in old.ports:
            continue
        name, pin = old.driver[net]
        if hard(old.kind_of(name)) or name in used or name in removed:
            continue
        removed.append(name)
        for pin, input_net in old.cells[name][1].items():
            if direction_of(directions, old.kind_of(name), pin) == "input":
                stack.append(input_net)

    patch = {"added": added, "registers": registers, "sinks": sinks,
             "reused": {old_name: new_name for new_name, old_name in reused.items()},
             "removed_registers": removed_registers, "removed": removed}
    with open(args.json, "w") as handle:
        json.dump(patch, handle, indent=1)
    with open(args.report, "w") as handle:
        handle.write(f"cells added {len(added)}\nregisters added {len(registers)}\n")
        handle.write(f"registers renamed or reused {len(reused)}\nregisters removed {len(removed_registers)}\n")
        handle.write(f"sink pins rewired {len(sinks)}\nreleased gates left with no load {len(removed)}\n")
        for register in registers:
            handle.write(f"register {register['name']} {register['type']}\n")
        for new_name, old_name in reused.items():
            handle.write(f"reused {old_name} as {new_name}\n")
        for sink in sinks:
            handle.write(f"sink {sink['instance']}/{sink['pin']} <- {json.dumps(sink['driver'])}\n")
        for cell in added:
            handle.write(f"added {cell['name']} {cell['type']} {json.dumps(cell['pins'])}\n")
        for name in removed:
            handle.write(f"removed {name} {old.kind_of(name)}\n")


if __name__ == "__main__":
    main()
