.PHONY: chain-report chain-report-bad

# chains traced in the final database against the stitch list
CHAIN_DB ?= $(BUILD)/final.odb
CHAIN_LIST ?= $(BUILD)/reports/chains.txt
CHAIN_REPORT = $(PIN) openroad -python -exit -no_init flow/chain_report.py --odb $(CHAIN_DB) --chains $(CHAIN_LIST)

# no database prerequisite, to avoid rebuilding what was signed off
chain-report:
	@mkdir -p $(REPORTS)
	$(CHAIN_REPORT) --report $(REPORTS)/chain_report.txt

# bad case, a flop moved from chain 2 to chain 5 in memory
chain-report-bad:
	@mkdir -p $(REPORTS)
	@$(CHAIN_REPORT) --edit tests/cases/chain_move_flop.py --report $(REPORTS)/chain_report_bad.txt \
	  > /dev/null 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^MISS chain 2 length [0-9]*: equation 1 gives" $(REPORTS)/chain_report_bad.txt \
	  && grep -q "^MISS chain 2 shift order agrees with chains.txt" $(REPORTS)/chain_report_bad.txt; then \
	  echo "chain_report failed tests/cases/chain_move_flop.py on chain 2, as it must"; \
	else echo "chain_report did not fail tests/cases/chain_move_flop.py on chain 2 (exit $$status)"; exit 1; fi
