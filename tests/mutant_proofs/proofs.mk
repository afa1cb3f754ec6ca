# the step is an induction over equal signals of the original and the mutated design, and mutant
# 15 needs a lemma of the original taken as given. mutant 100 is not equivalent, and its directed
# run at the burst engine's ports tells it from the original
.PHONY: mutant-proofs mutant-proofs-bad mutant-proof-97-async mutant-run-100

MUTANT_PROOFS ?= $(BUILD)/mutant_proofs
MUTANT_PROOF_PIN ?= $(PIN)

mutant-proofs: mutant-proofs-bad
	@mkdir -p $(MUTANT_PROOFS)
	@for m in 15 97 100_run; do \
	  PIN="$(MUTANT_PROOF_PIN)" tests/mutant_proofs/run.sh $(MUTANT_PROOFS) $$m || exit 1; \
	done

# sign-off mutant 96, which the bench catches: its induction step must fail with equiv_status's error
mutant-proofs-bad:
	@mkdir -p $(MUTANT_PROOFS)
	@PIN="$(MUTANT_PROOF_PIN)" tests/mutant_proofs/run.sh $(MUTANT_PROOFS) 96_bad

mutant-proof-97-async:
	@mkdir -p $(MUTANT_PROOFS)
	@PIN="$(MUTANT_PROOF_PIN)" tests/mutant_proofs/run.sh $(MUTANT_PROOFS) 97_async

mutant-run-100:
	@mkdir -p $(MUTANT_PROOFS)
	@PIN="$(MUTANT_PROOF_PIN)" tests/mutant_proofs/run.sh $(MUTANT_PROOFS) 100_run
