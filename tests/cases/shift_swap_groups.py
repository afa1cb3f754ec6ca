#!/usr/bin/env python3
# the first chain that runs g3 then g2 is stitched and listed g2 first, so its first g3 flop
# samples a g2 flop that has already shifted in the same cycle
import re
import sys

netlist_path, chains_path, netlist_target, chains_target = sys.argv[1:5]
text = open(netlist_path).read()
lines = open(chains_path).read().splitlines()


def verilog_name(flop):
    plain = flop.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def instance_span(name):
    found = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\((.*?)\);", text, flags=re.M | re.S)
    if found is None:
        sys.exit(f"instance {name} not in the netlist")
    return found.span(1)


def pin_net(name, pin):
    start, end = instance_span(name)
    found = re.search(r"\." + pin + r"\((\\\S+ |[^()\s]+)\s*\)", text[start:end])
    if found is None:
        sys.exit(f"{name} has no {pin} connection")
    return found.group(1)


def connect(name, pin, net):
    global text
    start, end = instance_span(name)
    body = re.sub(r"\." + pin + r"\((\\\S+ |[^()\s]+)\s*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    text = text[:start] + body + text[end:]


# chains and their stretches
chain_lines = [number for number, line in enumerate(lines) if line.startswith("chain ")] + [len(lines)]
for index in range(len(chain_lines) - 1):
    header = lines[chain_lines[index]]
    body = [line for line in lines[chain_lines[index] + 1:chain_lines[index + 1]] if line.startswith("  ")]
    groups = [line.split()[0] for line in body]
    if "g3" in groups and "g2" in groups:
        break
else:
    sys.exit("no chain runs from g3 into g2")
first = [line for line in body if line.split()[0] == "g3"]
second = [line for line in body if line.split()[0] == "g2"]
if body != first + second:
    sys.exit(f"chain {index} holds more than its g3 and g2 stretches")
first_names = [verilog_name(line.split()[3]) for line in first]
second_names = [verilog_name(line.split()[3]) for line in second]

# the stretch after g2 ends at the scan-out pad of the chain
port = re.search(r" out (\w+)\[(\d+)\]", header)
sink = verilog_name(f"pad_{port.group(1)}[{port.group(2)}].u_pad/u_cell")
sink_pin = "c2p"

into_first = pin_net(first_names[0], "SCD")
into_second = pin_net(second_names[0], "SCD")
into_sink = pin_net(sink, sink_pin)
connect(second_names[0], "SCD", into_first)
connect(first_names[0], "SCD", into_sink)
connect(sink, sink_pin, into_second)

header = header.replace("groups g3,g2", "groups g2,g3")
lines[chain_lines[index]:chain_lines[index + 1]] = [header] + second + first
open(netlist_target, "w").write(text)
open(chains_target, "w").write("\n".join(lines) + "\n")
print(f"chain {index}: {len(second)} g2 flops now ahead of {len(first)} g3 flops")
