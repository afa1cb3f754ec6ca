# Mutant 100: the case match of 'ISSUE_LOOKUP: begin' inverted for issue_index alone
# (rtl/burst_engine.v:784, in tests/cases/mutant_100.patch): issue_index is loaded from
# slot_index[issue_slot] in every issue state but ISSUE_LOOKUP, so ISSUE_ADDRESS reads the value
# of the ISSUE_TASK cycle instead of the ISSUE_LOOKUP cycle.
#
# Induction step, as in mutant_97.ys, with issue_index left unpaired and, on the original side, the
# lemma of mutant_100_lemma.sby taken as given (a grant is applied to a free slot, so a slot that
# the lookup saw queued keeps its slot_index into the next cycle). -seq 4 spans lookup, task and
# address. This step is proved. Before the fix of the waiting payload the lemma was false: in the
# run of mutant_100_run.v a read grant was applied, in cycle 1111, to the queued slot that
# ISSUE_LOOKUP read, and the job of that slot left on flash port a with block 0x4000 from the
# original and 0x4004 from the mutant. That run needs the fill into a retired and reused entry,
# which the engine now denies, and the lemma is open on the current engine (mutant_100_lemma.sby).
read_slang -G SCOREBOARD_DEPTH=8 --top burst_engine_equiv_gold --top burst_engine_equiv_gate synchronizer.v burst_engine_gold.v burst_engine.v burst_engine_miter.sv
proc
opt_expr -mux_undef
techmap t:$shiftx
opt_expr -mux_undef
setundef -zero
opt_clean
async2sync
opt_clean
equiv_make -blacklist mutant_100.blacklist burst_engine_equiv_gold burst_engine_equiv_gate equiv
hierarchy -top equiv
equiv_simple -seq 4 -set-assumes
equiv_induct -seq 4 -set-assumes
equiv_status -assert
