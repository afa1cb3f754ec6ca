"""Compares the [frozen] except list of the release 1.2 sign-off configuration with the cells
that the ECO edit removed from the start database and the registers it added (new clock-tree
sinks), as flow/eco_edit.py reports them. Hierarchy separators are compared as dots, as the sign-off prints
them. Fails on a name in one list and not the other, on an
empty list, on an unreadable report line that names a cell, or on a missing file."""
import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--toml", required=True)
    parser.add_argument("--edit-report", required=True)
    args = parser.parse_args()

    with open(args.toml, "rb") as handle:
        config = tomllib.load(handle)
    frozen = config.get("frozen")
    if not frozen or "except" not in frozen:
        print(f"MISS {args.toml} has no [frozen] except list")
        return 1
    listed = [name.replace("\\", "").replace("/", ".") for name in frozen["except"]]
    if not frozen.get("reason"):
        print("MISS [frozen] has no reason")
        return 1

    removed, added = [], []
    with open(args.edit_report) as handle:
        for line in handle:
            if line.startswith("removed "):
                match = re.match(r"removed (\S+) (\S+): \S+ has no load left$", line.strip())
                if not match:
                    print(f"MISS unparsed report line: {line.strip()}")
                    return 1
                removed.append(match.group(1).replace("/", "."))
            elif line.startswith("register ") and ": clock, reset and scan enable of " in line:
                added.append(line.split()[1].rstrip(":").replace("/", "."))
    expected = removed + added
    if not expected:
        print(f"MISS {args.edit_report} names no removed cell and no new register")
        return 1

    failed = 0
    for name in sorted(set(expected) - set(listed)):
        print(f"MISS {name} changed by the ECO and not under [frozen] except")
        failed += 1
    for name in sorted(set(listed) - set(expected)):
        print(f"MISS {name} under [frozen] except and not changed by the ECO")
        failed += 1
    if len(listed) != len(set(listed)):
        print("MISS a name stands twice under [frozen] except")
        failed += 1
    print(f"{'FAIL' if failed else 'PASS'} frozen except list: {len(listed)} names, "
          f"{len(removed)} start cells removed, {len(added)} new registers")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
