.PHONY: exception-report exception-report-bad

# no database prerequisite, to avoid rebuilding what was signed off
EXCEPTION_DB ?= $(BUILD)/final.odb

# each mode in its own session, then the sums over the modes
exception-report:
	$(call stage,exception_report,$(EXCEPTION_DB),$(REPORTS)/exceptions_func.txt,exceptions_func,MODE=func)
	$(call stage,exception_report,$(EXCEPTION_DB),$(REPORTS)/exceptions_shift.txt,exceptions_shift,MODE=shift)
	$(call stage,exception_report,$(EXCEPTION_DB),$(REPORTS)/exceptions_capture.txt,exceptions_capture,MODE=capture)
	@cat $(REPORTS)/exceptions_func.txt $(REPORTS)/exceptions_shift.txt $(REPORTS)/exceptions_capture.txt > $(REPORTS)/exceptions.txt
	@awk 'NF == 2 && $$1 ~ /^(func|shift|capture)_[a-z_]+$$/ { key = $$1; sub(/^[a-z]+_/, "all_", key); \
	  if (!(key in total)) order[++count] = key; total[key] += $$2 } \
	  END { for (at = 1; at <= count; at++) print order[at], total[order[at]] }' \
	  $(REPORTS)/exceptions.txt > $(REPORTS)/exceptions_totals.txt
	@{ echo; echo "all modes"; cat $(REPORTS)/exceptions_totals.txt; } >> $(REPORTS)/exceptions.txt
	@cat $(REPORTS)/exceptions_totals.txt

# bad cases in the functional mode: an exception that matches no endpoint, a command that the report
# cannot classify, and a missing SDC
define exception_bad
	@STAGE_INPUT=$(EXCEPTION_DB) STAGE_OUTPUT=$(LOGS)/exceptions_$(1).txt MODE=func SDC_FUNC=$(2) $(PIN) openroad -exit -no_init \
	  -threads $(NUM_CORES) flow/exception_report.tcl > $(LOGS)/exceptions_$(1).log 2>&1 \
	  && { echo "exception_report passed $(3)"; exit 1; }; \
	if grep -qE "$(4)" $(LOGS)/exceptions_$(1).log; then echo "exception_report failed $(3), as it must"; \
	else echo "exception_report failed $(3) without the expected message"; tail -5 $(LOGS)/exceptions_$(1).log; exit 1; fi
endef

exception-report-bad:
	@mkdir -p $(LOGS)
	@sed -f tests/cases/exception_unmatched.sed $(SDC_FUNC) > $(LOGS)/exceptions_unmatched.sdc
	$(call exception_bad,unmatched,$(LOGS)/exceptions_unmatched.sdc,tests/cases/exception_unmatched.sed,FLW-0182\] func: exceptions that match no endpoint at [^ ]+:[0-9]+$$)
	@sed -f tests/cases/exception_unknown.sed $(SDC_FUNC) > $(LOGS)/exceptions_unknown.sdc
	$(call exception_bad,unknown,$(LOGS)/exceptions_unknown.sdc,tests/cases/exception_unknown.sed,FLW-0181\] .*: cannot classify 'set_logic_zero')
	$(call exception_bad,missing,$(LOGS)/no_such.sdc,a missing SDC,FLW-0180\] func: no SDC)
