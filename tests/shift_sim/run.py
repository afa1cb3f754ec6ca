#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))
os.chdir(root)

parser = argparse.ArgumentParser(description="scan shift simulation of the stitched netlist")
parser.add_argument("--odb", default="build/flow/placed.odb")
parser.add_argument("--netlist", help="a netlist written from the stitched database, in place of --odb")
parser.add_argument("--chains", default="build/flow/reports/chains.txt")
parser.add_argument("--name", default=None)
parser.add_argument("--sdf", help="annotate the delays of this SDF, written from the same database")
parser.add_argument("--delays", choices=["min", "max"], default="min", help="SDF value taken in a --sdf run")
parser.add_argument("--bad", choices=["moved-flop", "swapped-groups", "unheld-cle", "late-clock", "live-enable"],
                    help="run on a broken variant from tests/cases, which must fail")
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--build", default="build/shift_sim", help="folder for the runs and the generated cell models")
arguments = parser.parse_args()

name = arguments.name or ("bad_" + arguments.bad.replace("-", "_") if arguments.bad else "timed" if arguments.sdf else "placed")
if arguments.bad == "late-clock" and not arguments.sdf:
    sys.exit("shift_sim FAIL: --bad late-clock edits the SDF, so it needs --sdf")
if not re.fullmatch(r"[A-Za-z0-9_]+", name):
    sys.exit(f"shift_sim FAIL: --name {name} is not a plain word")
work = os.path.join(arguments.build, "runs", name)
started = time.time()


def finish(passed, message, caught=False):
    print(f"shift_sim {'PASS' if passed else 'FAIL'} {name}: {message}, {time.time() - started:.0f} s")
    if arguments.bad:
        # a bad input counts as caught only by mismatches in a simulation that ran to its result
        if caught:
            print(f"shift_sim failed on the {arguments.bad} input, as it must")
            sys.exit(0)
        print(f"shift_sim FAIL {name}: the {arguments.bad} input was not caught by the simulation")
        sys.exit(1)
    sys.exit(0 if passed else 1)


def run(command, log, timeout, directory=None):
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=directory).returncode
    except FileNotFoundError:
        finish(False, f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        finish(False, f"{command[0]} timed out after {timeout} s (see {log})")


# tools
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        finish(False, f"{tool} not found")
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
models = [
    f"{kit}/sg13g2_io/verilog/sg13g2_io.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
for model in models:
    if not os.path.isfile(model):
        finish(False, f"{model} not found")
if os.path.isdir(work):
    shutil.rmtree(work)
os.makedirs(work)

# netlist of the stitched database
if arguments.netlist:
    netlist = arguments.netlist
    if not os.path.isfile(netlist):
        finish(False, f"{netlist} not found")
else:
    if not os.path.isfile(arguments.odb):
        finish(False, f"{arguments.odb} not found")
    if shutil.which("openroad") is None:
        finish(False, "openroad not found")
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {arguments.odb}\nwrite_verilog {netlist}\n")
    status = run(["openroad", "-exit", "-no_init", "-threads", "1", script], os.path.join(work, "write_netlist.log"), 600)
    if status != 0 or not os.path.isfile(netlist):
        finish(False, f"openroad could not write the netlist of {arguments.odb}")
if not os.path.isfile(arguments.chains):
    finish(False, f"{arguments.chains} not found")
chains_file = arguments.chains

# the stitch writes the chain list before the database, so a newer list belongs to another run
if not arguments.netlist and os.path.getmtime(chains_file) > os.path.getmtime(arguments.odb):
    finish(False, f"{chains_file} is newer than {arguments.odb}, so they come from different runs")
if arguments.sdf:
    if not os.path.isfile(arguments.sdf):
        finish(False, f"{arguments.sdf} not found")
    if not arguments.netlist and os.path.getmtime(arguments.sdf) < os.path.getmtime(arguments.odb):
        finish(False, f"{arguments.sdf} is older than {arguments.odb}, so it was written from another database")

# bad inputs
bench = os.path.join(here, "shift_sim_tb.v")
if arguments.bad == "moved-flop":
    bad_chains = os.path.join(work, "chains.txt")
    status = run([sys.executable, "tests/cases/shift_move_flop.py", chains_file, bad_chains],
                 os.path.join(work, "bad_input.log"), 300)
    chains_file = bad_chains
elif arguments.bad == "swapped-groups":
    bad_chains = os.path.join(work, "chains.txt")
    bad_netlist = os.path.join(work, "netlist_swapped.v")
    status = run([sys.executable, "tests/cases/shift_swap_groups.py", netlist, chains_file, bad_netlist, bad_chains],
                 os.path.join(work, "bad_input.log"), 300)
    netlist = bad_netlist
    chains_file = bad_chains
elif arguments.bad == "unheld-cle":
    bad_netlist = os.path.join(work, "netlist_unheld.v")
    status = run([sys.executable, "tests/cases/shift_unheld_cle.py", netlist, bad_netlist],
                 os.path.join(work, "bad_input.log"), 300)
    netlist = bad_netlist
elif arguments.bad == "late-clock":
    bad_sdf = os.path.join(work, "late_clock.sdf")
    status = run([sys.executable, "tests/cases/sdf_late_clock.py", arguments.sdf, chains_file, bad_sdf],
                 os.path.join(work, "bad_input.log"), 600)
    arguments.sdf = bad_sdf
elif arguments.bad == "live-enable":
    bad_bench = os.path.join(work, "shift_sim_tb_live.v")
    status = run([sys.executable, "tests/cases/shift_live_enable.py", bench, bad_bench],
                 os.path.join(work, "bad_input.log"), 300)
    bench = bad_bench
if arguments.bad and status != 0:
    finish(False, f"the bad input could not be made (see {work}/bad_input.log)")


def verilog_name(flop):
    plain = flop.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


# chains.txt: chain headers, then "  gG tree edge name" from input to output
trees = {"core": 0, "link": 1, "flash": 2}
chains = []
for number, line in enumerate(open(chains_file), 1):
    if line.startswith("chain "):
        fields = line.split()
        if int(fields[1]) != len(chains) or "length" not in fields:
            finish(False, f"{chains_file}:{number}: chain header out of order")
        chains.append({"length": int(fields[fields.index("length") + 1]), "flops": []})
    elif line.startswith("  "):
        fields = line.split()
        if len(chains) == 0 or len(fields) != 4 or not re.fullmatch(r"g[0-3]", fields[0]) or fields[1] not in trees \
                or fields[2] not in ("rise", "fall"):
            finish(False, f"{chains_file}:{number}: unparsed line")
        chains[-1]["flops"].append((int(fields[0][1]), trees[fields[1]], fields[3]))
    elif not re.match(r"(flops|group) ", line):
        finish(False, f"{chains_file}:{number}: unparsed line")
if len(chains) != 8:
    finish(False, f"{chains_file} lists {len(chains)} chains, not 8")
for c, chain in enumerate(chains):
    if chain["length"] != len(chain["flops"]):
        finish(False, f"chain {c} says length {chain['length']} and lists {len(chain['flops'])} flops")

# every scan flop of the netlist is on exactly one chain
netlist_text = open(netlist).read()
scan_flops = set(re.findall(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\(", netlist_text, flags=re.M))
scan_flops = {flop.lstrip("\\") for flop in scan_flops}
listed = [flop for chain in chains for _, _, flop in chain["flops"]]
listed_plain = [flop.replace("\\", "") for flop in listed]
missing = [flop for flop in listed_plain if flop not in scan_flops]
unlisted = scan_flops - set(listed_plain)
if missing or unlisted or len(set(listed_plain)) != len(listed_plain):
    finish(False, f"{chains_file} does not match the netlist: {len(missing)} listed flops not in it, "
                  f"{len(unlisted)} scan flops not listed, {len(listed_plain) - len(set(listed_plain))} listed twice")

# generated include and flop table for the bench
longest = max(chain["length"] for chain in chains)
flops = []
with open(os.path.join(work, "chain_sizes.vh"), "w") as handle:
    handle.write(f"// generated by tests/shift_sim/run.py from {chains_file}\n")
    handle.write(f"localparam integer FLOP_COUNT = {len(listed)};\n")
    handle.write(f"localparam integer LONGEST = {longest};\n")
with open(os.path.join(work, "sample_flops.vh"), "w") as handle:
    handle.write(f"// generated by tests/shift_sim/run.py from {chains_file}\n")
    handle.write("task sample_flops;\n    begin\n")
    for c, chain in enumerate(chains):
        for position, (group, tree, flop) in enumerate(chain["flops"]):
            handle.write(f"        value[{len(flops)}] = dut.{verilog_name(flop)}.Q;\n")
            flops.append((c, position, group, tree, flop))
    handle.write("    end\nendtask\n")
with open(os.path.join(work, "flops.hex"), "w") as handle:
    for c, position, group, tree, flop in flops:
        handle.write(f"{(c << 20) | (tree << 18) | (group << 16) | position:06x}\n")

# cell models, compile and run
cells = os.path.join(arguments.build, "cells")
cell_options = []
compile_options = ["-DFUNCTIONAL"]
if arguments.sdf:
    timed_sdf = os.path.join(work, "cells.sdf")
    timed_netlist = os.path.join(work, "netlist_wires.v")
    status = run([sys.executable, os.path.join(here, "sdf_for_icarus.py"), arguments.sdf, netlist, timed_sdf, timed_netlist],
                 os.path.join(work, "sdf.log"), 600)
    if status != 0:
        finish(False, open(os.path.join(work, "sdf.log")).read().strip())
    print(open(os.path.join(work, "sdf.log")).read().strip())
    netlist = timed_netlist
    arguments.sdf = timed_sdf
    cells = os.path.join(arguments.build, "cells_timed")
    cell_options = ["--timed", "--q-delay", "0"]
    # without -T the annotator takes the empty typical field of the SDF and silently leaves every delay at zero
    compile_options += ["-gspecify", f"-T{arguments.delays}", f'-DSDF_FILE="{os.path.abspath(arguments.sdf)}"']
status = run([sys.executable, os.path.join(here, "cell_models.py"), "--out", cells] + cell_options,
             os.path.join(work, "cells.log"), 120)
if status != 0:
    finish(False, open(os.path.join(work, "cells.log")).read().strip())
sources = [bench, netlist, f"{cells}/sg13g2_stdcell.v",
           f"{cells}/sg13g2_udp.v", f"{cells}/physical.v"] + models
status = run(["iverilog", "-g2012"] + compile_options + ["-s", "shift_sim_tb", "-I", work, "-o", os.path.join(work, "sim.vvp")]
             + sources, os.path.join(work, "compile.log"), 1200)
if status != 0:
    finish(False, f"iverilog exit {status} (see {work}/compile.log)")
compiled = time.time()
log_path = os.path.abspath(os.path.join(work, "sim.log"))
status = run(["vvp", "-n", "sim.vvp"] + (["+stop_after_load"] if arguments.bad else []), log_path, arguments.timeout,
             work)
if status != 0:
    finish(False, f"vvp exit {status} (see {work}/sim.log)")

# result, with chain positions named
log = open(log_path).read()
if arguments.sdf:
    # the timed models keep only their paths and icarus skips the SDF's TIMINGCHECK entries, so no setup
    # or hold check runs and a violation shows only through the bits it corrupts. icarus annotates nothing
    # from a file with a syntax error, so one warning is needed for every entry, and any other SDF message fails
    entries = open(arguments.sdf).read().count("(TIMINGCHECK")
    skipped = len(re.findall(r"^SDF WARNING: .*: TIMINGCHECK not supported\.$", log, flags=re.M))
    problems = [line for line in log.splitlines()
                if re.match(r"SDF (ERROR|WARNING)|Error:", line) and "TIMINGCHECK not supported" not in line]
    print(f"shift_sim: {skipped} of {entries} SDF TIMINGCHECK entries skipped by icarus")
    for line in problems[:10]:
        print(line)
    if problems or skipped != entries:
        finish(False, f"{len(problems)} SDF errors or warnings, {skipped} of {entries} TIMINGCHECK entries reached "
                      f"(see {work}/sim.log)")
for line in log.splitlines():
    if line.startswith("shift_sim: "):
        found = re.search(r"chain (\d+) position (\d+)", line)
        if found:
            flop = chains[int(found.group(1))]["flops"][int(found.group(2))][2]
            line += f" ({flop.replace(chr(92), '')})"
        print(line)
summary = re.search(r"^shift_sim: errors (.*)$", log, flags=re.M)
if summary is None:
    finish(False, f"no result line in {work}/sim.log")
passed = "\nSHIFT_SIM PASS" in log and "SHIFT_SIM FAIL" not in log
counts = dict(re.findall(r"(\w+) (\d+)", summary.group(1)))
expected = {"unheld-cle": "hold", "late-clock": "load", "live-enable": "protocol"}.get(arguments.bad, "load")
caught = not passed and int(counts.get(expected, 0)) > 0
finish(passed, f"errors {summary.group(1)}, simulation {time.time() - compiled:.0f} s", caught)
