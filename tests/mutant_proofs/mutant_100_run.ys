# Mutant 100 is not equivalent: the miter of the base case (burst_engine_miter.sv, the original
# against the mutant, read as in burst_engine_base.sby) replayed by yosys sim on the inputs of
# the run of mutant_100_run.v (mutant_100_run.fst, written by that run). -assert stops at the
# first output that differs; run.sh 100_run expects that to be gold_job_a_block == gate_job_a_block.
read_verilog -formal first_step.v
read_slang --top burst_engine_miter synchronizer.v burst_engine_gold.v burst_engine.v burst_engine_miter.sv
hierarchy -top burst_engine_miter
proc
opt_expr -mux_undef
techmap t:$shiftx
opt_expr -mux_undef
setundef -zero
opt_clean
prep -top burst_engine_miter
chformal -lower
sim -r mutant_100_run.fst -scope mutant_100_run -assert
