.PHONY: defect-tests defect-tests-bad link-stop-test link-stop-test-bad

DEFECTS ?= $(BUILD)/defects
DEFECT_PIN ?= $(PIN)

defect-tests: defect-tests-bad
	PIN="$(DEFECT_PIN)" tests/defects/run.sh $(DEFECTS)/fixed

# the burst engine without its fix of the waiting payload: the sweep must fail where it reaches the window
defect-tests-bad:
	@rm -rf $(DEFECTS)/unfixed_tree && mkdir -p $(DEFECTS)/unfixed_tree
	@cp -r rtl design.json $(DEFECTS)/unfixed_tree/
	@patch -s -p1 -d $(DEFECTS)/unfixed_tree < tests/cases/burst_fill_after_retire_unfixed.patch
	@PIN="$(DEFECT_PIN)" RTL_ROOT=$(DEFECTS)/unfixed_tree tests/defects/run.sh $(DEFECTS)/unfixed > $(DEFECTS)/unfixed.log 2>&1; \
	status=$$?; if [ $$status -eq 1 ] && grep -q "^burst_fill_after_retire FAIL: [1-9][0-9]* of [0-9]* simulations failed" $(DEFECTS)/unfixed.log; then \
	  echo "tests/defects/run.sh failed on the unfixed burst engine, as it must"; \
	else tail -5 $(DEFECTS)/unfixed.log; echo "tests/defects/run.sh did not fail on the unfixed burst engine (exit $$status)"; exit 1; fi

# a link stop in the first cycle of which a fill or a read grant is applied must leave no slot
# filling or held and end every task. bad cases: the engine without the stop's release of its
# filling slot, the engine before the fill grant under a stop was dropped, and the engine whose
# retire leaves a ready read slot uncancelled
link-stop-test: link-stop-test-bad
	PIN="$(DEFECT_PIN)" tests/defects/link_stop.sh $(DEFECTS)/link_stop

link-stop-test-bad:
	PIN="$(DEFECT_PIN)" tests/defects/link_stop.sh --bad $(DEFECTS)/link_stop_bad
	PIN="$(DEFECT_PIN)" tests/defects/link_stop.sh --unfixed $(DEFECTS)/link_stop_unfixed
	PIN="$(DEFECT_PIN)" tests/defects/link_stop.sh --read-bad $(DEFECTS)/link_stop_read_bad
