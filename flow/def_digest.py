#!/usr/bin/env python3
"""Digest of a DEF by section, so that two builds of one layout can be compared."""

import hashlib
import re
import sys

SECTIONS = ["DIEAREA", "ROW", "TRACKS", "VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"]


def digest(path):
    hashes = {name: hashlib.sha256() for name in SECTIONS}
    counts = {name: 0 for name in SECTIONS}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("DIEAREA", "ROW", "TRACKS"):
                    hashes[words[0]].update(line.encode())
                    counts[words[0]] += 1
                elif words[0] in SECTIONS:
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            hashes[section].update(line.encode())
            if words[0] == "-":
                counts[section] += 1
    return {name: (counts[name], hashes[name].hexdigest()) for name in SECTIONS}


def main():
    if len(sys.argv) == 2:
        for name, (count, value) in digest(sys.argv[1]).items():
            print(f"{name} {count} {value}")
        return
    if len(sys.argv) != 4 or sys.argv[2] != "--against":
        print("usage: def_digest.py DEF [--against DIGEST]")
        sys.exit(2)
    expected = {}
    with open(sys.argv[3]) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] in SECTIONS:
                expected[words[0]] = (int(words[1]), words[2])
    if set(expected) != set(SECTIONS):
        print(f"{sys.argv[3]}: sections {sorted(set(SECTIONS) - set(expected))} missing")
        sys.exit(2)
    found = digest(sys.argv[1])
    differ = [name for name in SECTIONS if found[name] != expected[name]]
    for name in SECTIONS:
        state = "differs" if name in differ else "equal"
        print(f"{name} {found[name][0]} {state}")
    if differ:
        print(f"{sys.argv[1]} differs from {sys.argv[3]} in {' '.join(differ)}")
        sys.exit(1)
    print(f"{sys.argv[1]} equals {sys.argv[3]}")


if __name__ == "__main__":
    main()
