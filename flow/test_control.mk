.PHONY: test-control test-control-bad

TEST_CONTROL_DB ?= $(BUILD)/cts.odb
TEST_CONTROL = RCX_RULES=$(RCX_RULES) $(PIN) tclsh flow/test_control.tcl --odb $(TEST_CONTROL_DB)

test-control: $(TEST_CONTROL_DB)
	@mkdir -p $(REPORTS)
	$(TEST_CONTROL) --report $(REPORTS)/test_control.txt

# bad case, a limit below any path from the pads
test-control-bad: $(TEST_CONTROL_DB)
	@mkdir -p $(REPORTS)
	@$(TEST_CONTROL) $$(grep -v '^#' tests/cases/test_control_tight_limit.args) --report $(REPORTS)/test_control_bad.txt \
	  > /dev/null 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^MISS scan_enable slow group_gate " $(REPORTS)/test_control_bad.txt; then \
	  echo "test_control failed tests/cases/test_control_tight_limit.args, as it must"; \
	else echo "test_control did not fail tests/cases/test_control_tight_limit.args (exit $$status)"; exit 1; fi
