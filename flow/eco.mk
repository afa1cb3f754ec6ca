# release 1.2, a functional ECO on the release 1.1 layout. the release 1.1 sources stay as they
# are: the patches in eco/ are applied to copies in the ECO's build folder
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

$(ECO_BUILD)/src.stamp: $(ECO_PATCHES) $(wildcard rtl/*.v tb/* model/*) design.json flow/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 flow/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_BUILD)/design.json
	touch $@

eco-src: $(ECO_BUILD)/src.stamp

# the base is release 1.1's final database as the release flow builds it
BASE_BUILD ?= build/flow
ECO_FLOW = $(ECO_BUILD)/flow
ECO_LOGS = $(ECO_FLOW)/logs
ECO_REPORTS = $(ECO_FLOW)/reports
ECO_LIBS = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_VIEWS)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "$(1): $(2) -> $(3)"
	@start=$$(date +%s); \
	$(5) REPORTS_DIR=$(CURDIR)/$(ECO_REPORTS) STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) $(PIN) openroad -exit -no_init \
	  -threads $(NUM_CORES) flow/$(1).tcl > $(ECO_LOGS)/$(4).log 2>&1 || { tail -20 $(ECO_LOGS)/$(4).log; exit 1; }; \
	echo "$(4) $$(($$(date +%s) - start)) s" >> $(ECO_LOGS)/times.txt
endef

.PHONY: eco-synth eco-patch eco-edit eco-route eco-base-check eco-base-check-bad eco-frozen-list eco-frozen-list-bad eco-cell-list eco-cell-list-bad eco-slack-table eco-slack-table-bad eco-layout-picture eco-split-nets-final eco-views eco-hold-share eco-final-targets eco-signoff

# the patched RTL synthesized with the release's own settings
$(ECO_FLOW)/1_synth.v: $(ECO_BUILD)/src.stamp flow/config.mk $(SDC_FUNC)
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -rf $(ECO_FLOW)/orfs
	$(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_FLOW)/orfs NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$(abspath $(sort $(wildcard $(ECO_SRC)/rtl/*.v)))" SDC_FILE=$(SDC_FUNC) synth \
	  > $(ECO_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	python3 flow/synth_cells.py $(ECO_FLOW)/orfs/results/ihp-sg13g2/$(DESIGN_NICKNAME)/base/1_2_yosys.v > $(ECO_REPORTS)/synth_cells.txt
	cp $(ECO_FLOW)/orfs/results/ihp-sg13g2/$(DESIGN_NICKNAME)/base/1_2_yosys.v $@

# the cell patch, from the released synthesized netlist and the new one
$(ECO_FLOW)/patch.json: $(BASE_BUILD)/1_synth.v $(ECO_FLOW)/1_synth.v flow/eco_patch.py
	python3 flow/eco_patch.py --old $(BASE_BUILD)/1_synth.v --new $(ECO_FLOW)/1_synth.v \
	  $(foreach lib,$(ECO_LIBS),--lib $(lib)) --json $@ --report $(ECO_REPORTS)/patch.txt
	head -6 $(ECO_REPORTS)/patch.txt

# the patch on release 1.1's final database, fill cells out, start cells locked
$(ECO_FLOW)/eco_edit.odb: $(BASE_BUILD)/final.odb $(ECO_FLOW)/patch.json flow/eco_edit.py
	$(PIN) openroad -python -exit -no_init flow/eco_edit.py --odb $(BASE_BUILD)/final.odb --patch $(ECO_FLOW)/patch.json \
	  --chains $(BASE_BUILD)/reports/chains.txt --out $@ --chains-out $(ECO_REPORTS)/chains.txt \
	  --nets-out $(ECO_FLOW)/eco_nets.txt --cells-out $(ECO_FLOW)/eco_cells.txt --loads-out $(ECO_FLOW)/eco_loads.txt --report $(ECO_REPORTS)/eco_edit.txt > $(ECO_LOGS)/eco_edit.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco_edit.log; exit 1; }
	tail -1 $(ECO_REPORTS)/eco_edit.txt

$(ECO_FLOW)/eco_route.odb: $(ECO_FLOW)/eco_edit.odb flow/eco_route.tcl flow/load.tcl $(RULES)
	$(call eco_stage,eco_route,$<,$@,eco_route,ECO_NETS=$(ECO_FLOW)/eco_nets.txt ECO_LOADS=$(ECO_FLOW)/eco_loads.txt)

# timing on extracted wires, each mode and corner in a session of its own
ECO_EXTRACT = $(call eco_stage,extract,$(1),$(2).spefs,extract_$(notdir $(basename $(1))),EXTRACT_CORNERS="$(3)" RCX_RULES=$(RCX_RULES))
ECO_TIMING_MODES = func shift capture
define eco_timing
	$(foreach mode,$(ECO_TIMING_MODES),$(foreach corner,slow fast,$(call eco_stage,eco_timing,$(1),$(2)_$(mode)_$(corner).odb,timing_$(notdir $(2))_$(mode)_$(corner),MODE=$(mode) CORNER=$(corner) SPEF=$(2)_$(corner).spef ECO_CELLS=$(ECO_FLOW)/eco_cells.txt ECO_REPORT=$(ECO_REPORTS)/$(notdir $(2))_$(mode)_$(corner).txt)
))
endef

$(ECO_REPORTS)/route_timing.txt: $(ECO_FLOW)/eco_route.odb flow/eco_timing.tcl flow/extract.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE)
	$(call ECO_EXTRACT,$<,$(ECO_FLOW)/route_timing,slow fast)
	$(call eco_timing,$<,$(ECO_FLOW)/route_timing)
	cat $(foreach mode,$(ECO_TIMING_MODES),$(foreach corner,slow fast,$(ECO_REPORTS)/route_timing_$(mode)_$(corner).txt)) > $@
	rm -f $(ECO_FLOW)/route_timing_*.spef

eco-synth: $(ECO_FLOW)/1_synth.v
eco-patch: $(ECO_FLOW)/patch.json
eco-edit: $(ECO_FLOW)/eco_edit.odb
eco-route: $(ECO_FLOW)/eco_route.odb

# the base equals release 1.1's layout, r34, section by section of its DEF
BASE_DIGEST = runs/r34_final_def_digest.txt

eco-base-check: $(BASE_BUILD)/final.odb
	@mkdir -p $(ECO_REPORTS)
	python3 flow/def_digest.py $(BASE_BUILD)/final.def --against $(BASE_DIGEST) | tee $(ECO_REPORTS)/base_check.txt

# bad case, the base DEF with one diode moved a site
eco-base-check-bad: $(BASE_BUILD)/final.odb
	@mkdir -p $(ECO_LOGS)
	@sed -f tests/cases/def_moved_cell.sed $(BASE_BUILD)/final.def > $(ECO_LOGS)/base_moved.def
	@python3 flow/def_digest.py $(ECO_LOGS)/base_moved.def --against $(BASE_DIGEST) > $(ECO_LOGS)/base_moved.txt; status=$$?; \
	rm -f $(ECO_LOGS)/base_moved.def; \
	if [ $$status -eq 1 ] && grep -q "^COMPONENTS [0-9]* differs" $(ECO_LOGS)/base_moved.txt; then \
	  echo "flow/def_digest.py failed tests/cases/def_moved_cell.sed on its components, as it must"; \
	else echo "flow/def_digest.py did not fail tests/cases/def_moved_cell.sed (exit $$status)"; exit 1; fi

# repair of the ECO's own cells and nets on extracted wires, setup at the slow corner and then
# hold at the fast one, each session standing down where the ECO's cells meet timing
$(ECO_FLOW)/eco_repair.odb: $(ECO_FLOW)/eco_route.odb flow/eco_timing.tcl flow/extract.tcl $(RULES) $(SDC_FUNC)
	$(call ECO_EXTRACT,$<,$(ECO_FLOW)/repair_in_slow,slow)
	$(call eco_stage,eco_timing,$<,$(ECO_FLOW)/eco_repair_slow.odb,eco_repair_slow,MODE=func CORNER=slow SPEF=$(ECO_FLOW)/repair_in_slow_slow.spef ECO_CELLS=$(ECO_FLOW)/eco_cells.txt ECO_REPORT=$(ECO_REPORTS)/eco_repair_slow.txt ECO_REPAIR=1)
	$(call ECO_EXTRACT,$(ECO_FLOW)/eco_repair_slow.odb,$(ECO_FLOW)/repair_in_fast,fast)
	$(call eco_stage,eco_timing,$(ECO_FLOW)/eco_repair_slow.odb,$@,eco_repair_fast,MODE=func CORNER=fast SPEF=$(ECO_FLOW)/repair_in_fast_fast.spef ECO_CELLS=$(ECO_FLOW)/eco_cells.txt ECO_REPORT=$(ECO_REPORTS)/eco_repair_fast.txt ECO_REPAIR=1)
	rm -f $(ECO_FLOW)/repair_in_*.spef

$(ECO_FLOW)/eco_antenna.odb: $(ECO_FLOW)/eco_repair.odb flow/antenna.tcl flow/load.tcl $(RULES)
	$(call eco_stage,antenna,$<,$@,eco_antenna)

# split nets as in the release flow, two rounds and a last extraction
ECO_SPLIT_CHECK = python3 flow/split_nets.py $(1)_slow.spef $(2) > $(ECO_REPORTS)/$(notdir $(1)).txt || { cat $(ECO_REPORTS)/$(notdir $(1)).txt; exit 1; }
$(ECO_FLOW)/eco_split.odb: $(ECO_FLOW)/eco_antenna.odb flow/split_nets.tcl flow/split_nets.py flow/extract.tcl flow/load.tcl $(RULES)
	$(call ECO_EXTRACT,$<,$(ECO_FLOW)/split_in_1,slow)
	$(call ECO_SPLIT_CHECK,$(ECO_FLOW)/split_in_1,--list $(ECO_REPORTS)/split_nets_1.list)
	$(call eco_stage,split_nets,$<,$(ECO_FLOW)/eco_split_1.odb,split_nets_1,SPLIT_LIST=$(ECO_REPORTS)/split_nets_1.list SPLIT_ROUND=1)
	$(call ECO_EXTRACT,$(ECO_FLOW)/eco_split_1.odb,$(ECO_FLOW)/split_in_2,slow)
	$(call ECO_SPLIT_CHECK,$(ECO_FLOW)/split_in_2,--list $(ECO_REPORTS)/split_nets_2.list)
	$(call eco_stage,split_nets,$(ECO_FLOW)/eco_split_1.odb,$(ECO_FLOW)/eco_split_2.odb,split_nets_2,SPLIT_LIST=$(ECO_REPORTS)/split_nets_2.list SPLIT_ROUND=2 SPLIT_FLIP=1)
	$(call ECO_EXTRACT,$(ECO_FLOW)/eco_split_2.odb,$(ECO_FLOW)/split_in_3,slow)
	$(call ECO_SPLIT_CHECK,$(ECO_FLOW)/split_in_3,)
	rm -f $(ECO_FLOW)/split_in_*.spef
	cp $(ECO_FLOW)/eco_split_2.odb $@

eco-split-nets-final: $(ECO_FLOW)/eco_split.odb
	@if grep -q "^nets [1-9][0-9]* split 0$$" $(ECO_REPORTS)/split_in_3.txt; then grep "^nets" $(ECO_REPORTS)/split_in_3.txt; \
	else echo "split nets on the last extraction:"; cat $(ECO_REPORTS)/split_in_3.txt; exit 1; fi

# fill cells, pins, seal ring and metal fill as in the release flow
ECO_FINAL = $(ECO_FLOW)/eco_final.odb
$(ECO_FINAL): $(ECO_FLOW)/eco_split.odb flow/finish.tcl flow/fill_front.py flow/load.tcl $(RULES)
	$(call eco_stage,finish,$<,$@,finish,PYTHON_EXE=$(PYTHON_EXE))

# the release 1.1 checks, on the ECO layout, with their reports and logs in the ECO's folder
ECO_SIGNOFF_OUT = build/signoff/$(DESIGN_NAME)-eco
ECO_CHECK_VARS = BUILD=$(ECO_FLOW) VIEWS_DB=$(ECO_FINAL) CLOCK_DB=$(ECO_FINAL) SHIFT_DB=$(ECO_FINAL) \
  SHIFT_SPEF=$(ECO_FLOW)/views/$(DESIGN_NAME)_fast.spef X_DB=$(ECO_FINAL) TEST_CONTROL_DB=$(ECO_FINAL) \
  CHECK_ODB=$(ECO_FINAL) CHAIN_DB=$(ECO_FINAL) CHAIN_LIST=$(ECO_REPORTS)/chains.txt SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

eco-views: $(ECO_FINAL)
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) views

# hold buffers of the base's stages and of the ECO's
eco-hold-share:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) HOLD_LOGS="$$(ls $(BASE_BUILD)/logs/*.log $(ECO_LOGS)/*.log | tr '\n' ' ')" hold-share

eco-final-targets: $(ECO_FINAL)
	openroad -python -exit -no_init flow/check_targets.py --odb $< --halo $(MACRO_HALO) \
	  --config flow/config.mk --report $(ECO_REPORTS)/final_targets.txt

# the [frozen] except list of the ECO configuration equals the start cells that the edit removed
# and the registers it added
ECO_TOML = signoff/halesia_uhs2_eco.toml
eco-frozen-list: $(ECO_FLOW)/eco_edit.odb
	python3 flow/eco_frozen_list.py --toml $(ECO_TOML) --edit-report $(ECO_REPORTS)/eco_edit.txt

# bad case, the edit report with its first removed cell taken out
eco-frozen-list-bad: $(ECO_FLOW)/eco_edit.odb
	@mkdir -p $(ECO_LOGS)
	@sed -f tests/cases/eco_edit_unlisted.sed $(ECO_REPORTS)/eco_edit.txt > $(ECO_LOGS)/eco_edit_bad.txt
	@python3 flow/eco_frozen_list.py --toml $(ECO_TOML) --edit-report $(ECO_LOGS)/eco_edit_bad.txt > $(ECO_LOGS)/frozen_list_bad.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "under \[frozen\] except and not changed" $(ECO_LOGS)/frozen_list_bad.txt; then \
	  echo "flow/eco_frozen_list.py failed tests/cases/eco_edit_unlisted.sed, as it must"; \
	else cat $(ECO_LOGS)/frozen_list_bad.txt; echo "flow/eco_frozen_list.py did not fail tests/cases/eco_edit_unlisted.sed (exit $$status)"; exit 1; fi

# slack of each mode and corner on the ECO views beside release 1.1's (r34's views)
eco-slack-table: eco-views
	cat $(foreach mode,func shift capture,$(foreach corner,slow typ fast,$(ECO_FLOW)/views/reports/timing_$(mode)_$(corner).txt)) \
	  > $(ECO_REPORTS)/views_timing.txt
	python3 flow/eco_slack_table.py runs/r34_views_timing.txt $(ECO_REPORTS)/views_timing.txt | tee $(ECO_REPORTS)/slack_table.txt

# bad case, r34's summary against one with a hold miss
eco-slack-table-bad:
	@mkdir -p $(ECO_LOGS)
	@sed -f tests/cases/views_hold_miss.sed runs/r34_views_timing.txt > $(ECO_LOGS)/views_hold_miss.txt
	@python3 flow/eco_slack_table.py runs/r34_views_timing.txt $(ECO_LOGS)/views_hold_miss.txt > $(ECO_LOGS)/slack_table_bad.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL" $(ECO_LOGS)/slack_table_bad.txt; then \
	  echo "flow/eco_slack_table.py failed tests/cases/views_hold_miss.sed, as it must"; \
	else echo "flow/eco_slack_table.py did not fail tests/cases/views_hold_miss.sed (exit $$status)"; exit 1; fi

# the ECO record's cell list: every cell added or removed, with its reason
eco-cell-list: $(ECO_FINAL)
	$(PIN) openroad -python -exit -no_init flow/eco_cell_list.py $(ECO_FINAL) $(BASE_BUILD)/final.odb $(ECO_REPORTS)/patch.txt \
	  $(ECO_REPORTS)/eco_edit.txt $(ECO_REPORTS)/eco_cell_list.txt > $(ECO_LOGS)/eco_cell_list.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/eco_cell_list.log; exit 1; }
	tail -1 $(ECO_LOGS)/eco_cell_list.log

# bad case, the edit report without the new register's line
eco-cell-list-bad: $(ECO_FINAL)
	@sed -f tests/cases/eco_edit_no_register.sed $(ECO_REPORTS)/eco_edit.txt > $(ECO_LOGS)/eco_edit_no_register.txt
	@$(PIN) openroad -python -exit -no_init flow/eco_cell_list.py $(ECO_FINAL) $(BASE_BUILD)/final.odb $(ECO_REPORTS)/patch.txt \
	  $(ECO_LOGS)/eco_edit_no_register.txt $(ECO_LOGS)/eco_cell_list_bad.txt > $(ECO_LOGS)/eco_cell_list_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^MISS new cell .*status" $(ECO_LOGS)/eco_cell_list_bad.log; then \
	  echo "flow/eco_cell_list.py failed tests/cases/eco_edit_no_register.sed, as it must"; \
	else tail -5 $(ECO_LOGS)/eco_cell_list_bad.log; echo "flow/eco_cell_list.py did not fail tests/cases/eco_edit_no_register.sed"; exit 1; fi

ECO_SIGNOFF = taskset -c $(SIGNOFF_CPUS) signoff run signoff/halesia_uhs2_eco.toml -j $(NUM_CORES)
ECO_STEPS = eco-base-check eco-base-check-bad eco-frozen-list eco-frozen-list-bad eco-cell-list eco-cell-list-bad eco-slack-table eco-slack-table-bad clock-report clock-report-bad shift-sim shift-sim-sdf hold-share-bad \
  eco-hold-share chain-report chain-report-bad eco-split-nets-final split-nets-bad views-check views-check-bad \
  test-control test-control-bad eco-final-targets
ECO_LATE_STEPS = ir-drop ir-drop-bad

# release 1.2: the release 1.1 base, the ECO, its sign-off and the checks on the ECO layout. the
# checks run beside the sign-off on the cores that it leaves free, the drop check after it
eco-signoff: $(ECO_FINAL) eco-views
	@mkdir -p build; passed=0; failed=0; open=0; missed=""; \
	( $(ECO_SIGNOFF) $(SIGNOFF_ARGS) > build/eco-signoff.log 2>&1; echo $$? > build/eco-signoff.status ) & \
	for step in $(ECO_STEPS); do \
	  echo "eco-signoff: $$step"; \
	  if $(MAKE) --no-print-directory $(ECO_CHECK_VARS) CPUS=$(CHECK_CPUS) NUM_CORES=$(CHECK_CORES) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	wait; cat build/eco-signoff.log; \
	if grep -q "^SIGNOFF PASS" build/eco-signoff.log; then passed=$$((passed + 1)); \
	elif grep -q "^SIGNOFF OPEN" build/eco-signoff.log; then open=1; echo "eco-signoff: OPEN, every miss is on the pending list"; \
	else failed=$$((failed + 1)); missed="$$missed signoff"; fi; \
	for step in $(ECO_LATE_STEPS); do \
	  echo "eco-signoff: $$step"; \
	  if $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	echo "eco-signoff: failed:$${missed:- none}"; \
	if [ $$open -eq 1 ]; then echo "$$passed passed, $$open open, $$failed failed"; \
	else echo "$$passed passed, $$failed failed"; fi; \
	[ $$failed -eq 0 ] && [ $$open -eq 0 ]

# the ECO layout with its new cells marked
eco-layout-picture: $(ECO_FINAL)
	$(PIN) openroad -python -exit -no_init flow/eco_marks.py $(ECO_FINAL) $(ECO_FLOW)/eco_cells.txt \
	  $(ECO_REPORTS)/eco_marks.txt > $(ECO_LOGS)/eco_marks.log 2>&1 || { cat $(ECO_LOGS)/eco_marks.log; exit 1; }
	$(PIN) $(PYTHON_EXE) flow/draw_layout.py $(ECO_FLOW)/eco_final.gds $(ECO_REPORTS)/layout.png --marks $(ECO_REPORTS)/eco_marks.txt
