"""Slack of each mode and corner of the ECO layout beside the release's: reads two files in the
form of the views' timing summaries (a 'mode M corner C' line, then setup_wns_ns, setup_tns_ns,
hold_wns_ns and hold_tns_ns lines) and prints one row a mode and corner. Fails on a mode and
corner that either file lacks, on a missing figure or on an unparsed line."""
import sys

FIGURES = ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns")


def read(path):
    table, key = {}, None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "mode" and len(words) == 4 and words[2] == "corner":
            key = (words[1], words[3])
            table[key] = {}
        elif len(words) == 2 and words[0] in FIGURES and key is not None:
            table[key][words[0]] = float(words[1])
        else:
            raise SystemExit(f"{path}: unparsed line: {line.strip()}")
    for key, figures in table.items():
        missing = [f for f in FIGURES if f not in figures]
        if missing:
            raise SystemExit(f"{path}: {key[0]} {key[1]} lacks {', '.join(missing)}")
    return table


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: eco_slack_table.py BASE_SUMMARY ECO_SUMMARY")
    base, eco = read(sys.argv[1]), read(sys.argv[2])
    if set(base) != set(eco) or not base:
        raise SystemExit(f"modes and corners differ: {sorted(base)} against {sorted(eco)}")
    print("mode corner base_setup_wns eco_setup_wns base_hold_wns eco_hold_wns eco_setup_tns eco_hold_tns")
    failed = 0
    for key in sorted(base):
        b, e = base[key], eco[key]
        print(f"{key[0]} {key[1]} {b['setup_wns_ns']:.3f} {e['setup_wns_ns']:.3f} {b['hold_wns_ns']:.3f} "
              f"{e['hold_wns_ns']:.3f} {e['setup_tns_ns']:.3f} {e['hold_tns_ns']:.3f}")
        if e["setup_wns_ns"] < 0 or e["hold_wns_ns"] < 0:
            failed += 1
    print(f"{'FAIL' if failed else 'PASS'} slack met in {len(base) - failed} of {len(base)} modes and corners")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
