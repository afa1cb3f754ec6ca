.PHONY: hold-share hold-share-bad ir-drop ir-drop-bad

# checks of the final database after sign-off
CHECK_ODB ?= $(BUILD)/final.odb
SIGNOFF_OUT ?= build/signoff/$(DESIGN_NAME)

# stage logs with the hold buffers that repair_timing reports
HOLD_LOGS ?= $(wildcard $(LOGS)/*.log)

# no database prerequisite, to avoid rebuilding what was signed off
hold-share:
	$(call stage,hold_share,$(CHECK_ODB),$(REPORTS)/hold_share.txt,,HOLD_SHARE_LOGS="$(HOLD_LOGS)")
	@cat $(REPORTS)/hold_share.txt

# bad cases: hold buffers added in memory, and a stage log that reports fewer than the database holds
hold-share-bad:
	@mkdir -p $(LOGS) $(REPORTS)
	@STAGE_INPUT=$(CHECK_ODB) STAGE_OUTPUT=$(REPORTS)/hold_share_bad.txt $(PIN) openroad -exit -no_init \
	  -threads $(NUM_CORES) tests/cases/hold_share_added.tcl > $(LOGS)/hold_share_bad.log 2>&1 \
	  && { echo "tests/cases/hold_share_added.tcl was not caught"; exit 1; }; \
	if grep -q "FLW-0093" $(LOGS)/hold_share_bad.log; then echo "tests/cases/hold_share_added.tcl failed the hold share, as it must"; \
	else echo "tests/cases/hold_share_added.tcl failed without the hold share message"; tail -5 $(LOGS)/hold_share_bad.log; exit 1; fi
	@STAGE_INPUT=$(CHECK_ODB) STAGE_OUTPUT=$(REPORTS)/hold_share_short.txt HOLD_SHARE_LOGS=tests/cases/hold_share_short.log \
	  $(PIN) openroad -exit -no_init -threads $(NUM_CORES) flow/hold_share.tcl > $(LOGS)/hold_share_short.log 2>&1 \
	  && { echo "tests/cases/hold_share_short.log was not caught"; exit 1; }; \
	if grep -q "FLW-0092" $(LOGS)/hold_share_short.log; then echo "tests/cases/hold_share_short.log failed the count of logged hold buffers, as it must"; \
	else echo "tests/cases/hold_share_short.log failed without the count message"; tail -5 $(LOGS)/hold_share_short.log; exit 1; fi

# the functional load is read from the sign-off run's power/instances.tsv. IR_FUNC=--func-estimate
# gives a vectorless estimate instead, for a database that sign-off has not run on
IR_FUNC ?= --signoff $(SIGNOFF_OUT)
IR_DROP = NUM_CORES=$(NUM_CORES) $(PIN) tclsh flow/ir_drop.tcl --odb $(CHECK_ODB) $(IR_FUNC)

ir-drop:
	@mkdir -p $(REPORTS)
	$(IR_DROP) --report $(REPORTS)/ir_drop.txt

# bad case, a limit far below any drop
ir-drop-bad:
	@mkdir -p $(REPORTS)
	@$(IR_DROP) $$(grep -v '^#' tests/cases/ir_drop_tight_limit.args) --report $(REPORTS)/ir_drop_bad.txt \
	  > /dev/null 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^MISS shift VDD" $(REPORTS)/ir_drop_bad.txt; then \
	  echo "ir_drop failed tests/cases/ir_drop_tight_limit.args, as it must"; \
	else echo "ir_drop did not fail tests/cases/ir_drop_tight_limit.args (exit $$status)"; exit 1; fi
