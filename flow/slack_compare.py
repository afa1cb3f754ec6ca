#!/usr/bin/env python3
import argparse
import sys


def read_end(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            fields = line.replace("(VIOLATED)", "").replace("(MET)", "").split()
            if len(fields) < 4 or fields[0] == "Endpoint" or "/" not in fields[0] and "[" not in fields[0]:
                continue
            try:
                slack = float(fields[-1])
            except ValueError:
                continue
            slacks[fields[0]] = min(slack, slacks.get(fields[0], slack))
    if not slacks:
        sys.exit(f"{path}: no endpoints read")
    return slacks


parser = argparse.ArgumentParser(description="endpoint slacks of report_checks -format end reports against a reference report")
parser.add_argument("reference")
parser.add_argument("estimates", nargs="+", help="label=report")
parser.add_argument("--endpoints", type=int, default=100)
args = parser.parse_args()

reference = read_end(args.reference)
worst = sorted(reference, key=reference.get)[:args.endpoints]
print(f"# {len(worst)} worst endpoints of the reference")
for item in args.estimates:
    label, path = item.split("=", 1)
    estimate = read_end(path)
    common = [e for e in worst if e in estimate]
    if not common:
        sys.exit(f"{label}: no endpoints in common")
    errors = sorted(estimate[e] - reference[e] for e in common)
    mean = sum(errors) / len(errors)
    print(f"{label} endpoints {len(common)} slack_error_ns mean {mean:+.3f} median {errors[len(errors)//2]:+.3f} "
          f"min {errors[0]:+.3f} max {errors[-1]:+.3f} worst_reference {reference[worst[0]]:.3f} worst_estimate {min(estimate.values()):.3f}")
