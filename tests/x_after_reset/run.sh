#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
build=build/xcheck
timeout_seconds=${XCHECK_TIMEOUT:-900}
bad_patch=tests/cases/xcheck_tx_output_no_reset.patch

fail() {
    echo "x_after_reset FAIL $name: $*"
    exit 1
}

# bad input, the RTL with the transmit output register left without reset
if [ "${1:-}" = "--bad" ]; then
    name=bad
    rm -rf "$build/bad_source"
    mkdir -p "$build/bad_source"
    cp -r rtl design.json "$build/bad_source/" || fail "cannot copy the rtl"
    patch -s -p1 -d "$build/bad_source" < "$bad_patch" || fail "$bad_patch does not apply"
    XCHECK_RTL_ROOT="$build/bad_source" XCHECK_NAME=bad_rtl "$0"
    status=$?

    # only a simulation that ran and named tx_data counts as caught
    if [ $status -eq 1 ] && grep -q "^X_AFTER_RESET FAIL" "$build/runs/bad_rtl/sim.log" 2> /dev/null \
        && grep -q "^x_after_reset: tx_data\[[0-9]*\] unknown" "$build/runs/bad_rtl/sim.log"; then
        echo "x_after_reset failed on $bad_patch with tx_data unknown, as it must"
        exit 0
    fi
    echo "x_after_reset FAIL bad: $bad_patch was not caught by the simulation (exit $status)"
    exit 1
fi

case "${1:-}" in
    -*)
        echo "usage: $0 [netlist.v | database.odb | --bad]"
        exit 1
        ;;
esac

design=${1:-}
rtl_root=${XCHECK_RTL_ROOT:-.}
if [ -z "$design" ]; then
    name=${XCHECK_NAME:-rtl}
else
    name=$(basename "${design%.*}")
fi
work=$build/runs/$name
rm -rf "$work"
mkdir -p "$work"

# tools and kit files
for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "$model not found"
done
python3 tests/shift_sim/cell_models.py --out "$build/cells" > "$work/cells.log" 2>&1 || fail "$(cat "$work/cells.log")"

# design files
defines=()
case "$design" in
    "")
        sources=$(cd "$rtl_root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
            || fail "cannot read the file list of design.json"
        design_files=()
        for file in $sources; do
            [ -f "$rtl_root/$file" ] || fail "$rtl_root/$file not found"
            design_files+=("$rtl_root/$file")
        done
        ;;
    *.odb)
        [ -f "$design" ] || fail "$design not found"
        command -v openroad > /dev/null || fail "openroad not found"
        printf 'read_db %s\nwrite_verilog %s\n' "$design" "$work/netlist.v" > "$work/write_netlist.tcl"
        timeout "$timeout_seconds" openroad -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
            || fail "openroad could not write the netlist of $design (see $work/write_netlist.log)"
        design_files=("$work/netlist.v")
        defines=(-DNETLIST)
        ;;
    *)
        [ -f "$design" ] || fail "$design not found"
        design_files=("$design")
        defines=(-DNETLIST)
        ;;
esac

# compile and run
start=$(date +%s)
cells=("$build/cells/sg13g2_stdcell.v" "$build/cells/sg13g2_udp.v" "$build/cells/physical.v")
timeout "$timeout_seconds" iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s x_after_reset_tb -o "$work/sim.vvp" \
    "$here/x_after_reset_tb.v" "${design_files[@]}" "${cells[@]}" "${models[@]}" > "$work/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "iverilog exit $status (see $work/compile.log)"
timeout "$timeout_seconds" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 0 ] || fail "vvp exit $status after $seconds s (see $work/sim.log)"

summary=$(grep "^x_after_reset: .* samples" "$work/sim.log")
if grep -q "^X_AFTER_RESET PASS" "$work/sim.log" && ! grep -q "^X_AFTER_RESET FAIL" "$work/sim.log"; then
    echo "x_after_reset PASS $name: ${summary#x_after_reset: }, $seconds s"
    exit 0
fi
grep "^x_after_reset: " "$work/sim.log" | head -20
[ -n "$summary" ] || fail "no result line in $work/sim.log"
fail "${summary#x_after_reset: }, $seconds s (see $work/sim.log)"
