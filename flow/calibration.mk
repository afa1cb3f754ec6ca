# estimated against extracted wire rc
RC_DB ?= $(BUILD)/route.odb
RC_FILE ?= flow/rc.tcl
RC_OUT ?= $(REPORTS)/rc

rc-calibration: $(RC_DB)
	@mkdir -p $(RC_OUT)
	RC_DB=$(RC_DB) RC_FILE=$(RC_FILE) RC_OUT=$(RC_OUT) RCX_RULES=$(RCX_RULES) $(PIN) openroad -exit -no_init \
	  flow/rc_calibration.tcl > $(RC_OUT)/calibration.log 2>&1 || { tail -20 $(RC_OUT)/calibration.log; exit 1; }
	python3 flow/rc_fit.py pick $(RC_OUT)/extracted.spef $(RC_OUT)/fit_nets.txt
	openroad -python -exit -no_init flow/rc_lengths.py $(RC_DB) $(RC_OUT)/fit_nets.txt $(RC_OUT)/fit_lengths.txt \
	  > $(RC_OUT)/lengths.log 2>&1 || { tail -20 $(RC_OUT)/lengths.log; exit 1; }
	cd flow && python3 rc_fit.py fit $(abspath $(RC_OUT))/extracted.spef $(abspath $(RC_OUT))/fit_lengths.txt \
	  > $(abspath $(RC_OUT))/fit.txt
	python3 flow/rc_compare.py $(RC_OUT)/extracted.spef placement=$(RC_OUT)/placement.spef \
	  global_route=$(RC_OUT)/global_route.spef > $(RC_OUT)/nets.txt
	python3 flow/slack_compare.py $(RC_OUT)/extracted_end.txt placement=$(RC_OUT)/placement_end.txt \
	  global_route=$(RC_OUT)/global_route_end.txt > $(RC_OUT)/endpoints.txt
	cat $(RC_OUT)/summary.txt $(RC_OUT)/fit.txt $(RC_OUT)/endpoints.txt
	tail -4 $(RC_OUT)/nets.txt
