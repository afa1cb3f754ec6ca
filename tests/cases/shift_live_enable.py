#!/usr/bin/env python3
# scan_enable and rst_n change between two live test clocks, 9 ns after one rising edge and 3.5 ns before the next
import re
import sys

bench_path, target = sys.argv[1:3]
text = open(bench_path).read()
task = re.search(r"^    task set_test_pins;\n.*?^    endtask\n", text, flags=re.M | re.S)
if task is None:
    sys.exit("no set_test_pins task in the bench")
body, waits = re.subn(r"^\s*#\(PERIOD\);\n", "", task.group(0), flags=re.M)
if waits != 2:
    sys.exit(f"set_test_pins waits {waits} times, not twice")
open(target, "w").write(text[:task.start()] + body + text[task.end():])
print("set_test_pins now changes the pins between live test clocks")
