#!/usr/bin/env python3
import argparse
import random
import sys

import numpy

from rc_compare import read_spef

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def pick(args):
    extracted = read_spef(args.spef)
    ranked = sorted(extracted, key=lambda net: extracted[net][0], reverse=True)
    random.seed(1)
    chosen = ranked[:args.largest] + random.sample(ranked[args.largest:], min(args.sample, len(ranked) - args.largest))
    with open(args.names, "w") as names:
        names.write("\n".join(chosen) + "\n")


def fit(args):
    extracted = read_spef(args.spef)
    rows, capacitance, resistance = [], [], []
    for line in open(args.lengths):
        fields = line.split()
        if fields[0] not in extracted:
            continue
        lengths = dict((key, float(value)) for key, value in (item.split(":") for item in fields[4:]))
        rows.append([lengths.get(layer, 0.0) for layer in LAYERS] + [float(fields[3])])
        capacitance.append(extracted[fields[0]][0] / args.cap_scale)
        resistance.append(extracted[fields[0]][1])
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets to fit")
    matrix = numpy.array(rows)
    capacitance = numpy.array(capacitance)
    resistance = numpy.array(resistance)
    c_fit = numpy.linalg.lstsq(matrix, capacitance, rcond=None)[0]
    r_fit = numpy.linalg.lstsq(matrix, resistance, rcond=None)[0]
    print(f"# {len(rows)} routed nets; nominal capacitance (extracted / {args.cap_scale})")
    print("layer length_um C_fF_per_um R_ohm_per_um")
    for index, layer in enumerate(LAYERS):
        print(f"{layer} {matrix[:, index].sum():.0f} {c_fit[index]:.4f} {r_fit[index]:.3f}")
    print(f"via count {matrix[:, -1].sum():.0f} C_fF {c_fit[-1]:.3f} R_ohm {r_fit[-1]:.2f}")
    c_error = numpy.abs(matrix @ c_fit - capacitance) / capacitance
    print(f"median capacitance error of the fit {numpy.median(c_error):.3f}")


parser = argparse.ArgumentParser(description="least-squares fit of per-layer wire resistance and capacitance to extracted nets")
steps = parser.add_subparsers(dest="step", required=True)
names = steps.add_parser("pick")
names.add_argument("spef")
names.add_argument("names")
names.add_argument("--largest", type=int, default=1500)
names.add_argument("--sample", type=int, default=1500)
fitting = steps.add_parser("fit")
fitting.add_argument("spef")
fitting.add_argument("lengths")
fitting.add_argument("--cap-scale", type=float, default=1.12)
arguments = parser.parse_args()
pick(arguments) if arguments.step == "pick" else fit(arguments)
