# Mutant 97: burst_engine's spare_available loses its reset (rtl/burst_engine.v:401, in
# tests/cases/mutant_97.patch); the flop still loads count_unheld > reserve_seen on every clock.
#
# Induction step of the equivalence of the original burst_engine (burst_engine_gold.v) and the
# mutant (burst_engine.v), SCOREBOARD_DEPTH 8 as in uhs2_core. equiv_make pairs every signal of
# the same name, the mutated flop aside; equiv_simple -seq 2 proves each pair equal from the
# pairs being equal in the cycle before, over two cycles of the design (asynchronous resets made
# synchronous by async2sync). burst_engine_base.sby proves the pairs equal after the first clock
# edge from reset, so together the outputs are equal in every cycle. equiv_status -assert stops
# with an error if any pair is left unproved.
read_slang -G SCOREBOARD_DEPTH=8 --top burst_engine_gold --top burst_engine synchronizer.v burst_engine_gold.v burst_engine.v
proc
opt_expr -mux_undef
techmap t:$shiftx
opt_expr -mux_undef
setundef -zero
opt_clean
async2sync
opt_clean
equiv_make -blacklist mutant_97.blacklist burst_engine_gold burst_engine equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
