#!/usr/bin/env python3
# one flop of chain 2 listed 20 places later than it is stitched
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
chain_lines = [number for number, line in enumerate(lines) if line.startswith("chain ")]
start = chain_lines[2] + 1
end = chain_lines[3]
if end - start < 40:
    sys.exit("chain 2 is too short to move a flop in")
moved = lines.pop(start + 10)
lines.insert(start + 30, moved)
open(target, "w").write("\n".join(lines) + "\n")
print(f"chain 2: moved{moved} from position 10 to 30")
