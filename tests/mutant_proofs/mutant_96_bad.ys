# Deliberate bad case (tests/cases/mutant_96_bad.patch): sign-off mutant 96, which the bench
# catches: a port queue's head never moves. The steps of mutant_97.ys, with every signal paired,
# must leave pairs unproved (port_head and what follows from it), so equiv_status -assert stops.
read_slang -G SCOREBOARD_DEPTH=8 --top burst_engine_gold --top burst_engine synchronizer.v burst_engine_gold.v burst_engine.v
proc
opt_expr -mux_undef
techmap t:$shiftx
opt_expr -mux_undef
setundef -zero
opt_clean
async2sync
opt_clean
equiv_make burst_engine_gold burst_engine equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
