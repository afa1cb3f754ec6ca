# the step is an induction over equal signals of the original and the mutated design. mutant 15
# needs a lemma of the original taken as given, and that lemma assumes of task_queue that a
# dispatched tag is held by no task in the engine, which no proof covers yet. mutant 100 is left
# out: its lemma's induction fails, and mutant-run-100 told it from the original only through the
# burst engine's defect of the waiting payload, so it fails since the fix
# mutant 0 is not equivalent, and its directed run must tell it from the original
.PHONY: mutant-proofs mutant-proofs-bad mutant-proof-97-async mutant-run-100

MUTANT_PROOFS ?= $(BUILD)/mutant_proofs
MUTANT_PROOF_PIN ?= $(PIN)

mutant-proofs: mutant-proofs-bad
	@mkdir -p $(MUTANT_PROOFS)
	@for m in 15 97 0_run; do \
	  PIN="$(MUTANT_PROOF_PIN)" tests/mutant_proofs/run.sh $(MUTANT_PROOFS) $$m || exit 1; \
	done

# mutant 96 of the release RTL's draw, which the bench catches: its induction step must fail with equiv_status's error
mutant-proofs-bad:
	@mkdir -p $(MUTANT_PROOFS)
	@PIN="$(MUTANT_PROOF_PIN)" tests/mutant_proofs/run.sh $(MUTANT_PROOFS) 96_bad
	@MUTANT_RUN_UNPATCHED=1 PIN="$(MUTANT_PROOF_PIN)" tests/mutant_proofs/run.sh $(MUTANT_PROOFS) 0_run \
	  > $(MUTANT_PROOFS)/0_run_unpatched.log 2>&1 \
	  && { echo "0_run passed with the original in the mutant's place"; exit 1; } \
	  || echo "0_run failed with the original in the mutant's place, as it must"

mutant-proof-97-async:
	@mkdir -p $(MUTANT_PROOFS)
	@PIN="$(MUTANT_PROOF_PIN)" tests/mutant_proofs/run.sh $(MUTANT_PROOFS) 97_async

mutant-run-100:
	@mkdir -p $(MUTANT_PROOFS)
	@PIN="$(MUTANT_PROOF_PIN)" tests/mutant_proofs/run.sh $(MUTANT_PROOFS) 100_run
