# Mutant 15: '~at_limit' stuck at 1 in task_dispatch's offer (rtl/task_dispatch.v:102, in
# tests/cases/mutant_15.patch), so dispatch_valid stays up at the dispatch limit.
#
# At task_dispatch's own ports the mutant differs (dispatch_valid), so the proof is on the slice
# of uhs2_core that reads dispatch_valid: task_dispatch, task_scoreboard and burst_engine (slice.sv).
# Induction step: equiv_make pairs every signal of the same name in the original slice
# (slice_equiv_gold) and the mutated one (slice_equiv_gate), except dispatch_valid and offer;
# equiv_simple -seq 2 -set-assumes proves each pair from the pairs of the cycle before, taking as
# given on the original side the lemma of mutant_15_lemma.sby (burst_engine is not ready while
# tasks_dispatched is at the limit). slice_base.sby is the base case. The slice's outputs are the
# paired signals, so they are equal in every cycle.
read_slang --top slice_equiv_gold --top slice_equiv_gate synchronizer.v task_dispatch_gold.v task_dispatch.v task_scoreboard.v burst_engine.v slice.sv
proc
opt_expr -mux_undef
techmap t:$shiftx
opt_expr -mux_undef
setundef -zero
opt_clean
async2sync
opt_clean
equiv_make -blacklist mutant_15.blacklist slice_equiv_gold slice_equiv_gate equiv
hierarchy -top equiv
equiv_simple -seq 2 -set-assumes
equiv_induct -seq 2 -set-assumes
equiv_status -assert
