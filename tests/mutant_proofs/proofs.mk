# the step is an induction over equal signals of the original and the mutated design, and mutant
# 15 needs a lemma of the original taken as given. mutant-run-100 told mutant 100 from the original
# only through the burst engine's defect of the waiting payload, and fails since its fix
.PHONY: mutant-proofs mutant-proofs-bad mutant-proof-97-async mutant-run-100

MUTANT_PROOFS ?= $(BUILD)/mutant_proofs
MUTANT_PROOF_PIN ?= $(PIN)

mutant-proofs: mutant-proofs-bad
	@mkdir -p $(MUTANT_PROOFS)
	@for m in 15 97; do \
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
