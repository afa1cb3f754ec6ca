#!/usr/bin/env python3
"""Nets whose extracted RC network does not join every pin to the others.

Reads a SPEF written by extract_parasitics and, for each *D_NET, joins the nodes of its *RES
section (a union of the two nodes of each resistor) and checks that every pin of its *CONN
section lies in one piece. A net with two or more pins and a pin outside that piece is split:
the timer then sees the pin without its wire ("no or partial parasitics"). A net with two or
more pins and no resistor at all counts as split too.

    split_nets.py SPEF [--list FILE] [--fail]

--list writes a line for each split net: its name and the pins that lie apart from its driver's
piece (an empty file where there is none).
--fail exits 1 when any net is split. Any line of a net that the parser does not read, a file
without *D_NET, or a net without *END stops it with exit 2: such a file is never a pass.
"""
import argparse
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--list")
    parser.add_argument("--fail", action="store_true")
    args = parser.parse_args()

    names = {}
    split = []
    nets = 0
    section = None
    net = None
    conns = []
    drivers = set()
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def resolve(token):
        # *12:A or *12:3 or *12 -> the mapped name with its suffix
        match = re.fullmatch(r"\*(\d+)(:.*)?", token)
        if match:
            return names.get(match.group(1), token) + (match.group(2) or "")
        return token

    def stop(number, line, why):
        print(f"split_nets.py: {args.spef}:{number}: {why}: {line.strip()}", file=sys.stderr)
        sys.exit(2)

    with open(args.spef) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if net is None:
                if section == "names" and head.startswith("*") and head[1:].isdigit():
                    if len(words) != 2:
                        stop(number, line, "name map line")
                    names[head[1:]] = unescape(words[1])
                    continue
                if head == "*NAME_MAP":
                    section = "names"
                elif head == "*D_NET":
                    if len(words) != 3:
                        stop(number, line, "net header")
                    net = resolve(words[1])
                    section = None
                    conns = []
                    drivers = set()
                    parent = {}
                else:
                    section = None if head.startswith("*") and section == "names" else section
                continue
            if head == "*CONN":
                section = "conn"
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                nets += 1
                if len(conns) >= 2:
                    roots = {find(pin) for pin in conns}
                    if len(roots) > 1:
                        pieces = {}
                        for pin in conns:
                            pieces.setdefault(find(pin), []).append(resolve(pin))
                        driven = {find(pin) for pin in conns if pin in drivers}
                        if not driven:
                            driven = {max(pieces, key=lambda root: len(pieces[root]))}
                        apart = sorted(resolve(pin) for pin in conns if find(pin) not in driven)
                        split.append((net, sorted(pieces.values()), apart))
                net = None
                section = None
            elif section == "conn":
                if head not in ("*I", "*P") or len(words) < 3:
                    stop(number, line, "connection line")
                conns.append(words[1])
                if words[2] == "O" or (head == "*P" and words[2] == "I"):
                    drivers.add(words[1])
            elif section == "cap":
                if not head.isdigit() or len(words) not in (3, 4):
                    stop(number, line, "capacitance line")
            elif section == "res":
                if not head.isdigit() or len(words) != 4:
                    stop(number, line, "resistance line")
                a, b = find(words[1]), find(words[2])
                if a != b:
                    parent[a] = b
            else:
                stop(number, line, "line outside a section of the net")
    if net is not None:
        print(f"split_nets.py: {args.spef}: net {net} has no *END", file=sys.stderr)
        sys.exit(2)
    if nets == 0:
        print(f"split_nets.py: {args.spef}: no *D_NET", file=sys.stderr)
        sys.exit(2)

    for name, pieces, apart in split:
        print(f"split {name}: {len(pieces)} pieces: " + " | ".join(" ".join(piece) for piece in pieces)
              + "; apart from the driver: " + " ".join(apart))
    print(f"nets {nets} split {len(split)}")
    if args.list:
        with open(args.list, "w") as out:
            out.writelines(f"{name} {' '.join(apart)}\n" for name, _, apart in split)
    if args.fail and split:
        sys.exit(1)


if __name__ == "__main__":
    main()
