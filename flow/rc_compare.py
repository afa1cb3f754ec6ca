#!/usr/bin/env python3
import argparse
import re
import sys


def read_spef(path):
    names = {}
    nets = {}
    c_unit = 1.0
    r_unit = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET") and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key)
                nets[net] = [float(total) * c_unit, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and net is not None and line.strip():
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * r_unit
    if not nets:
        sys.exit(f"{path}: no nets read")
    return nets


def main():
    parser = argparse.ArgumentParser(description="wire resistance and capacitance of nets in two or more SPEF files")
    parser.add_argument("reference", help="extracted SPEF")
    parser.add_argument("estimates", nargs="+", help="label=SPEF of an estimate")
    parser.add_argument("--nets", type=int, default=100)
    parser.add_argument("--min-cap", type=float, default=5.0, help="fF; smaller nets are left out of the ratios")
    args = parser.parse_args()

    reference = read_spef(args.reference)
    estimates = []
    for item in args.estimates:
        label, path = item.split("=", 1)
        estimates.append((label, read_spef(path)))

    ranked = sorted(reference, key=lambda n: reference[n][0] * max(reference[n][1], 1.0), reverse=True)
    print(f"# {args.nets} nets with the largest extracted R*C; C in fF, R in ohm")
    header = "net extracted_C extracted_R " + " ".join(f"{label}_C {label}_R" for label, _ in estimates)
    print(header)
    for net in ranked[:args.nets]:
        row = [net, f"{reference[net][0]:.1f}", f"{reference[net][1]:.0f}"]
        for _, nets in estimates:
            c, r = nets.get(net, [float("nan"), float("nan")])
            row += [f"{c:.1f}", f"{r:.0f}"]
        print(" ".join(row))

    print("# ratio estimate / extracted over those nets and over every net above the cap floor")
    for label, nets in estimates:
        for scope, chosen in (("worst", ranked[:args.nets]),
                              ("all", [n for n in reference if reference[n][0] >= args.min_cap])):
            common = [n for n in chosen if n in nets]
            if not common:
                sys.exit(f"{label}: no nets in common with the reference")
            c_ratio = sum(nets[n][0] for n in common) / sum(reference[n][0] for n in common)
            r_ref = sum(reference[n][1] for n in common)
            r_ratio = sum(nets[n][1] for n in common) / r_ref if r_ref else float("nan")
            print(f"{label} {scope} nets {len(common)} C_ratio {c_ratio:.3f} R_ratio {r_ratio:.3f}")


if __name__ == "__main__":
    main()
