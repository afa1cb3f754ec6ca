#!/usr/bin/env bash
# usage from anywhere: tests/defects/run.sh [OUT]
# LEADS (entry:lead pairs) and OFFSETS choose the sweep, JOBS the parallel builds and runs,
# PIN a prefix such as "taskset -c 0-2", RTL_ROOT another tree for design.json and rtl/
set -u

name=burst_fill_after_retire

fail() {
    echo "$name FAIL: $*"
    exit 1
}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$(mkdir -p "${1:-$root/build/defects}" && cd "${1:-$root/build/defects}" && pwd) || fail "cannot make the output folder"
rtl_root=${RTL_ROOT:-$root}
# the window needs turn_count 1 and retire_entry one below the failing entry at the abort. both count every cycle from
# reset, so their parities are equal and only an even entry can be in the window. the leads of each even entry are those
# that reached the window on the unfixed engine in a sweep of 0 to 59 (60 to 130 for entry 4, which had none below),
# and each odd entry takes the leads of the even entry below it, whose abort finds its payload waiting too
leads=${LEADS:-"0:1 0:2 0:3 2:30 2:31 4:91 4:92 6:22 6:23 1:1 1:2 1:3 3:30 3:31 5:91 5:92 7:22 7:23"}
offsets=${OFFSETS:-"-1 0 1"}
jobs=${JOBS:-3}
build_limit=${BUILD_TIMEOUT:-900}
limit=${RUN_TIMEOUT:-300}

# tools and kit files
for tool in verilator make python3 timeout xargs; do
    command -v $tool > /dev/null || fail "$tool not found"
done
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "$kit/sg13g2_io/verilog/sg13g2_io.v" "${models[@]}"; do
    [ -f "$model" ] || fail "$model not found"
done

# verilator refuses an inout pad wired to the input port of pad_in, so the input pad gets an input pin
sed '/^module sg13g2_IOPadIn /,/^endmodule/ s/^\(\s*\)inout pad;/\1input pad;/' "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    > "$out/sg13g2_io.v" || fail "cannot write $out/sg13g2_io.v"
grep -A6 '^module sg13g2_IOPadIn ' "$out/sg13g2_io.v" | grep -q 'input pad;' || fail "sg13g2_IOPadIn not changed in $out/sg13g2_io.v"

# design files
[ -f "$rtl_root/design.json" ] || fail "$rtl_root/design.json not found"
sources=$(cd "$rtl_root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of $rtl_root/design.json"
design_files=()
for file in $sources; do
    [ -f "$rtl_root/$file" ] || fail "$rtl_root/$file not found"
    design_files+=("$rtl_root/$file")
done

# build, with the bench's verilator options
rm -rf "$out/obj" "$out/runs"
mkdir -p "$out/runs"
start=$(date +%s)
timeout "$build_limit" ${PIN:-} verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
    --prefix Vbench --top-module ${name}_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -I"$here" -I"$root/tb" -I"$rtl_root/rtl" \
    "$out/sg13g2_io.v" "${models[@]}" "${design_files[@]}" "$here/${name}_tb.sv" > "$out/build.log" 2>&1 \
    || fail "verilator exit $? (see $out/build.log)"
timeout "$build_limit" ${PIN:-} make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    >> "$out/build.log" 2>&1 || fail "make exit $? (see $out/build.log)"
[ -x "$out/obj/bench" ] || fail "no bench binary in $out/obj"
echo "$name: built in $(( $(date +%s) - start )) s"

# the sweep, one simulation for each entry, lead and offset
points=()
for pair in $leads; do
    for offset in $offsets; do
        points+=("${pair%:*}" "${pair#*:}" "$offset")
    done
done
[ ${#points[@]} -ne 0 ] || fail "empty sweep"
export out limit PIN
printf '%s %s %s\n' "${points[@]}" | xargs -P "$jobs" -n 3 sh -c \
    'cd "$out/runs" && timeout "$limit" ${PIN:-} "$out/obj/bench" +verilator+seed+1 +entry=$0 +lead=$1 +offset=$2 +trace > "entry$0_lead$1_offset$2.log" 2>&1; echo $? > "entry$0_lead$1_offset$2.rc"'

# results, with the window and the waiting payload counted by entry parity
runs=0
failed=0
broken=0
reached=(0 0)
waited=(0 0)
points_of=(0 0)
while [ ${#points[@]} -ne 0 ]; do
    entry=${points[0]}
    lead=${points[1]}
    offset=${points[2]}
    points=("${points[@]:3}")
    parity=$((entry % 2))
    point="entry $entry lead $lead offset $offset"
    log=$out/runs/entry${entry}_lead${lead}_offset${offset}.log
    status=$(cat "${log%.log}.rc" 2> /dev/null)
    summary=$(grep "^$name $point: " "$log" 2> /dev/null)
    verdict=$(grep -E "^BENCH (PASS$|FAIL: )" "$log" 2> /dev/null | tail -1)
    runs=$((runs + 1))
    points_of[$parity]=$((points_of[parity] + 1))
    if [ "$status" != 0 ] || [ -z "$summary" ] || [ -z "$verdict" ] || grep -q "watchdog" "$log"; then
        echo "$point: did not run to its end (exit ${status:-none}, see $log)"
        broken=$((broken + 1))
        continue
    fi
    windows=$(echo "$summary" | sed -n 's/.*window reached \([0-9]*\) times.*/\1/p')
    waits=$(echo "$summary" | sed -n 's/.*payload waiting at \([0-9]*\) aborts.*/\1/p')
    if [ -z "$windows" ] || [ -z "$waits" ]; then
        echo "$point: no window or waiting count in $log"
        broken=$((broken + 1))
        continue
    fi
    [ "$windows" -gt 0 ] && reached[$parity]=$((reached[parity] + 1))
    [ "$waits" -gt 0 ] && waited[$parity]=$((waited[parity] + 1))
    if [ "$verdict" = "BENCH PASS" ]; then
        echo "$point: pass, window reached $windows times, payload waiting at $waits aborts"
    else
        failed=$((failed + 1))
        echo "$point: FAIL, window reached $windows times, payload waiting at $waits aborts"
        grep -E "^BENCH FAIL at |filled into slot" "$log" | head -8 | sed 's/^/    /'
    fi
done

echo "$name: even entries ${reached[0]} of ${points_of[0]} points in the window (${waited[0]} with the payload waiting at the abort), odd entries ${reached[1]} of ${points_of[1]} (${waited[1]} with the payload waiting)"
[ $broken -eq 0 ] || fail "$broken of $runs simulations did not run to their end"
[ $failed -eq 0 ] || fail "$failed of $runs simulations failed"
[ ${reached[0]} -ne 0 ] || fail "no even entry of the sweep reached the window, so the sweep no longer tests the defect"
[ ${waited[1]} -ne 0 ] || fail "no odd entry of the sweep had its payload waiting at the abort"
echo "$name PASS: $runs simulations, ${reached[0]} reached the window"
