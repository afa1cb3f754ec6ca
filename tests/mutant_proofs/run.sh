#!/bin/bash
# usage from the project root: tests/mutant_proofs/run.sh OUT NAME (15, 97, 97_async, 100, 100_run, 0_run or 96_bad)
set -u
out=$1
name=$2
here=tests/mutant_proofs
dir=$out/$name
limit=${MUTANT_PROOF_TIMEOUT:-900}

rm -rf "$dir" && mkdir -p "$dir" || exit 2
mkdir "$dir/rtl" && cp rtl/*.v "$dir/rtl/" || exit 2
mutant=${name%_async}
mutant=${mutant%_run}
patch -s -p1 -d "$dir" < tests/cases/mutant_$mutant.patch || { echo "mutant $name: patch does not apply"; exit 2; }
sed 's/^module burst_engine /module burst_engine_gold /' rtl/burst_engine.v > "$dir/burst_engine_gold.v"
sed 's/^module task_dispatch /module task_dispatch_gold /' rtl/task_dispatch.v > "$dir/task_dispatch_gold.v"
cp "$here/first_step.v" "$here"/*.sv "$here"/*.sby "$here"/*.ys "$dir"/
cp "$here"/mutant_$name.blacklist "$dir"/ 2>/dev/null
cp "$dir/rtl/burst_engine.v" "$dir/rtl/task_dispatch.v" "$dir/rtl/task_scoreboard.v" "$dir/rtl/synchronizer.v" "$dir"/

# step KIND FILE runs sby or yosys on FILE in the run folder, with its log beside it
step() {
    local kind=$1 file=$2 log=$dir/${2%.*}.log start=$(date +%s) status
    if [ "$kind" = sby ]; then
        (cd "$dir" && timeout "$limit" ${PIN:-} sby -f "$file") > "$log" 2>&1
        status=$?
    else
        (cd "$dir" && timeout "$limit" ${PIN:-} yosys -q -l "${file%.*}.yosys.log" "$file") > "$log" 2>&1
        status=$?
        cat "$dir/${file%.*}.yosys.log" >> "$log" 2>/dev/null
    fi
    echo "  $file: exit $status, $(( $(date +%s) - start )) s"
    return $status
}

fail() { echo "mutant $name: $1 (logs in $dir)"; exit 1; }

proved_sby() { step sby "$1" && grep -q "DONE (PASS" "$dir/${1%.*}.log" || fail "$1 did not pass"; }
proved_ys() { step yosys "$1" && grep -q "Equivalence successfully proven" "$dir/${1%.*}.log" || fail "$1 did not prove every pair"; }

echo "mutant $name"
case $name in
    97)
        proved_sby burst_engine_base.sby
        proved_ys mutant_97.ys ;;
    97_async)
        proved_sby mutant_97_async.sby ;;
    15)
        proved_sby mutant_15_lemma.sby
        proved_sby slice_base.sby
        proved_ys mutant_15.ys ;;
    100)
        # fails: the step holds given the lemma, whose induction is still open (mutant_100_lemma.sby)
        proved_sby burst_engine_base.sby
        proved_ys mutant_100.ys
        proved_sby mutant_100_lemma.sby ;;
    100_run)
        # exit 0 only when the run of mutant_100_run.v breaks the lemma and gets a different
        # job_a_block from the mutant, and its inputs replayed on the base case's miter fail there.
        # fails on the fixed engine, which drops the payload that the run fills into the reused entry
        cp "$here/mutant_100_run.v" "$dir"/
        start=$(date +%s)
        (cd "$dir" && timeout "$limit" ${PIN:-} iverilog -g2012 -o mutant_100_run.vvp mutant_100_run.v synchronizer.v burst_engine_gold.v burst_engine.v \
            && timeout "$limit" ${PIN:-} vvp -n mutant_100_run.vvp -fst +dump=mutant_100_run.fst) > "$dir/mutant_100_run.sim.log" 2>&1
        status=$?
        echo "  mutant_100_run.v: exit $status, $(( $(date +%s) - start )) s"
        grep -q "^RESULT: mutant differs" "$dir/mutant_100_run.sim.log" || fail "the run did not tell the mutant from the original"
        grep -m1 "LEMMA BROKEN" "$dir/mutant_100_run.sim.log" | sed 's/^/    /'
        grep -m1 "job_a_block .* in the original" "$dir/mutant_100_run.sim.log" | sed 's/^/    /'
        if step yosys mutant_100_run.ys; then fail "the replay on the miter passed, and must not"; fi
        at=$(grep -m1 "^ERROR: Assertion .*(burst_engine_miter.sv:[0-9]*" "$dir/mutant_100_run.log" \
            | sed 's/.*(burst_engine_miter.sv:\([0-9]*\)\..*/\1/')
        [ -n "$at" ] || fail "the replay failed without a failed assertion of the miter"
        sed -n "${at}p" "$dir/burst_engine_miter.sv" | grep -q "gold_job_a_block == gate_job_a_block" \
            || fail "the replay failed on line $at of the miter, not on job_a_block"
        echo "  replay failed, as it must, on: $(sed -n "${at}p" "$dir/burst_engine_miter.sv" | sed 's/^ *//')" ;;
    0_run)
        # exit 0 only when the run of mutant_0_run.v tells the mutant from the original. with
        # MUTANT_RUN_UNPATCHED=1 the original takes the mutant's place, and the case must fail
        cp "$here/mutant_0_run.v" "$dir"/
        [ -z "${MUTANT_RUN_UNPATCHED:-}" ] || cp rtl/burst_engine.v "$dir/burst_engine.v" || exit 2
        start=$(date +%s)
        (cd "$dir" && timeout "$limit" ${PIN:-} iverilog -g2012 -o mutant_0_run.vvp mutant_0_run.v synchronizer.v burst_engine_gold.v burst_engine.v \
            && timeout "$limit" ${PIN:-} vvp -n mutant_0_run.vvp) > "$dir/mutant_0_run.sim.log" 2>&1
        status=$?
        echo "  mutant_0_run.v: exit $status, $(( $(date +%s) - start )) s"
        [ $status -eq 0 ] || fail "the run exited with $status"
        grep -m1 "^flash error of X in cycle" "$dir/mutant_0_run.sim.log" | sed 's/^/    /'
        grep -m1 " differs, original " "$dir/mutant_0_run.sim.log" | sed 's/^/    /'
        grep -m1 "^RESULT" "$dir/mutant_0_run.sim.log" | sed 's/^/    /'
        grep -q "^RESULT: mutant differs" "$dir/mutant_0_run.sim.log" || fail "the run did not tell the mutant from the original" ;;
    96_bad)
        proved_sby burst_engine_base.sby
        if step yosys mutant_96_bad.ys; then fail "mutant_96_bad.ys was proved, and must not be"; fi
        line=$(grep -m1 "unproven \$equiv cells in 'equiv_status -assert'" "$dir/mutant_96_bad.log") \
            || fail "mutant_96_bad.ys failed without equiv_status's error"
        echo "  failed, as it must: $line"
        grep -m3 "Unproven \$equiv" "$dir/mutant_96_bad.log" | sed 's/^ */    /' ;;
    *)
        echo "unknown mutant $name"; exit 2 ;;
esac
echo "mutant $name: done"
