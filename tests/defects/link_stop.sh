#!/usr/bin/env bash
# usage from anywhere: tests/defects/link_stop.sh [OUT], or tests/defects/link_stop.sh --bad|--unfixed|--read-bad [OUT]
# KINDS (fill, read), BLOCKS and OFFSETS choose the sweep, BOUND the cycles allowed after the stop drops, PIN a prefix such as
# "taskset -c 14", RTL_ROOT another tree for rtl/
set -u

name=link_stop_at_grant

fail() {
    echo "$name FAIL: $*"
    exit 1
}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
offsets=${OFFSETS:-"-3 -2 -1 0 1 2 3"}

# bad input of the read sweep. --read-bad is the engine whose retire leaves a ready read slot
# uncancelled, which must fail at the read points of block 1 with a slot left held at the end
if [ "${1:-}" = "--read-bad" ]; then
    out=$(mkdir -p "${2:-$root/build/defects/link_stop_read_bad}" && cd "${2:-$root/build/defects/link_stop_read_bad}" && pwd) \
        || fail "cannot make the output folder"
    patch_file=$root/tests/cases/link_stop_read_no_cancel.patch
    rm -rf "$out/tree"
    mkdir -p "$out/tree"
    cp -r "$root/rtl" "$out/tree/" || fail "cannot copy the rtl"
    patch -s -p1 -d "$out/tree" < "$patch_file" || fail "$patch_file does not apply"
    KINDS=read BLOCKS=1 RTL_ROOT=$out/tree "$0" "$out/run" > "$out/run.log" 2>&1
    status=$?
    missed=0
    for offset in $offsets; do
        log=$out/run/runs/read_block1_offset${offset}.log
        if ! grep -q "^LINK_STOP FAIL: " "$log" 2> /dev/null || ! grep -q "a slot is not free at the end" "$log"; then
            echo "read block 1 offset $offset: not caught (see $log)"
            missed=$((missed + 1))
        fi
    done
    if [ $status -eq 1 ] && grep -q "^$name FAIL: [1-9][0-9]* of [0-9]* points failed" "$out/run.log" && [ $missed -eq 0 ]; then
        echo "$name failed on $(basename "$patch_file") at every read point of block 1, as it must"
        exit 0
    fi
    tail -5 "$out/run.log"
    fail "$(basename "$patch_file") was not caught (exit $status, $missed read points of block 1 passed)"
fi

# bad inputs. --bad is the engine without the release of its filling slot at a stop, which must
# fail at every point past the grant. --unfixed is the engine before the grant under a stop was
# dropped, which must fail where the grant is applied in the stop's first cycle
if [ "${1:-}" = "--bad" ] || [ "${1:-}" = "--unfixed" ]; then
    if [ "$1" = "--bad" ]; then
        patch_file=$root/tests/cases/link_stop_no_release.patch
        wanted="-gt 0"
        where="at every point past the grant"
    else
        patch_file=$root/tests/cases/link_stop_grant_unfixed.patch
        wanted="-eq 0"
        where="where the grant is applied under the stop"
    fi
    out=$(mkdir -p "${2:-$root/build/defects/link_stop${1#-}}" && cd "${2:-$root/build/defects/link_stop${1#-}}" && pwd) \
        || fail "cannot make the output folder"
    rm -rf "$out/tree"
    mkdir -p "$out/tree"
    cp -r "$root/rtl" "$out/tree/" || fail "cannot copy the rtl"
    patch -s -p1 -d "$out/tree" < "$patch_file" || fail "$patch_file does not apply"
    KINDS=fill RTL_ROOT=$out/tree "$0" "$out/run" > "$out/run.log" 2>&1
    status=$?

    # each of those points must fail on its own slot left filling
    missed=0
    for block in ${BLOCKS:-0 1}; do
        for offset in $offsets; do
            [ "$offset" $wanted ] || continue
            log=$out/run/runs/block${block}_offset${offset}.log
            if ! grep -q "^LINK_STOP FAIL: " "$log" 2> /dev/null || ! grep -q "still filling" "$log"; then
                echo "block $block offset $offset: not caught (see $log)"
                missed=$((missed + 1))
            fi
        done
    done
    if [ $status -eq 1 ] && grep -q "^$name FAIL: [1-9][0-9]* of [0-9]* points failed" "$out/run.log" && [ $missed -eq 0 ]; then
        echo "$name failed on $(basename "$patch_file") $where, as it must"
        exit 0
    fi
    tail -5 "$out/run.log"
    fail "$(basename "$patch_file") was not caught (exit $status, $missed of the points $where passed)"
fi

out=$(mkdir -p "${1:-$root/build/defects/link_stop}" && cd "${1:-$root/build/defects/link_stop}" && pwd) \
    || fail "cannot make the output folder"
rtl_root=${RTL_ROOT:-$root}
blocks=${BLOCKS:-"0 1"}
bound=${BOUND:-2000}
limit=${RUN_TIMEOUT:-300}

# tools and cell models
for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
${PIN:-} python3 "$root/tests/shift_sim/cell_models.py" --out "$out/cells" > "$out/cells.log" 2>&1 || fail "$(cat "$out/cells.log")"

# the engine and the sequencer that raises its stop
design_files=()
for unit in synchronizer clock_gate clock_mux clock_reset burst_engine; do
    [ -f "$rtl_root/rtl/$unit.v" ] || fail "$rtl_root/rtl/$unit.v not found"
    design_files+=("$rtl_root/rtl/$unit.v")
done

rm -rf "$out/runs"
mkdir -p "$out/runs"
timeout "$limit" ${PIN:-} iverilog -g2012 -DFUNCTIONAL -s ${name}_tb -o "$out/sim.vvp" "$here/${name}_tb.sv" \
    "${design_files[@]}" "$out/cells/sg13g2_stdcell.v" "$out/cells/sg13g2_udp.v" > "$out/build.log" 2>&1 \
    || fail "iverilog exit $? (see $out/build.log)"

# the sweep, one simulation a point
runs=0
failed=0
broken=0
hits=0
kinds=${KINDS:-"fill read"}
declare -A kind_hits
for kind in $kinds; do
  kind_hits[$kind]=0
  for block in $blocks; do
    for offset in $offsets; do
        if [ "$kind" = read ]; then
            point="read block $block offset $offset"
            log=$out/runs/read_block${block}_offset${offset}.log
            kind_arg=+read
        else
            point="block $block offset $offset"
            log=$out/runs/block${block}_offset${offset}.log
            kind_arg=
        fi
        (cd "$out/runs" && timeout "$limit" ${PIN:-} vvp -n "$out/sim.vvp" +block=$block +offset=$offset +bound=$bound $kind_arg) \
            > "$log" 2>&1
        status=$?
        summary=$(grep "^$name $point: " "$log")
        verdict=$(grep -E "^LINK_STOP (PASS$|FAIL: )" "$log" | tail -1)
        runs=$((runs + 1))
        if [ $status -ne 0 ] || [ -z "$summary" ] || [ -z "$verdict" ] || grep -q "watchdog\|reference pass failed" "$log"; then
            echo "$point: did not run to its end (exit $status, see $log)"
            broken=$((broken + 1))
            continue
        fi
        echo "$summary" | grep -q "under the stop" && { hits=$((hits + 1)); kind_hits[$kind]=$((kind_hits[$kind] + 1)); }
        if [ "$verdict" = "LINK_STOP PASS" ]; then
            echo "$point: pass, ${summary#*: }"
        else
            failed=$((failed + 1))
            echo "$point: FAIL, ${summary#*: }"
            grep -E "^LINK_STOP FAIL at |^after the stop: " "$log" | head -8 | sed 's/^/    /'
        fi
    done
  done
done

[ $broken -eq 0 ] || fail "$broken of $runs simulations did not run to their end"
[ $failed -eq 0 ] || fail "$failed of $runs points failed"
for kind in $kinds; do
    [ ${kind_hits[$kind]} -ne 0 ] || fail "no $kind point had its grant applied in the first cycle of the stop, so the sweep no longer tests the case"
done
echo "$name PASS: $runs points, $hits with the grant applied under the stop"
