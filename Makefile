include flow/config.mk

SHELL := /bin/bash

NUM_CORES ?= 8
CPUS ?= 0-$(shell echo $$(($(NUM_CORES) - 1)))
PIN = taskset -c $(CPUS)

BUILD ?= build/flow
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
ORFS_WORK = $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN_NICKNAME)/base

SDC_FUNC ?= $(CURDIR)/flow/halesia_uhs2_func.sdc
SDC_SHIFT ?= $(CURDIR)/flow/halesia_uhs2_shift.sdc
SDC_CAPTURE ?= $(CURDIR)/flow/halesia_uhs2_capture.sdc

# floorplan, a die side in um or "rule" for the 53% rule worked out from the netlist (reports/floorplan.txt)
DIE_SIZE ?= rule
MACRO_HALO ?= 10
IO_BONDPAD_SIZE = 70
IO_SEALRING_OFFSET = 70

# placement
PLACE_DENSITY ?= 0.60
REPAIR_TNS_PERCENT ?= 100

export NUM_CORES DIE_SIZE MACRO_HALO PLACE_DENSITY REPAIR_TNS_PERCENT IO_BONDPAD_SIZE IO_SEALRING_OFFSET SDC_FUNC SDC_SHIFT SDC_CAPTURE
export PLATFORM_VIEWS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export SLOW_LIB_FILES = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export REPORTS_DIR = $(CURDIR)/$(REPORTS)

# settings every stage reads
RULES = flow/rc.tcl flow/repair_rules.tcl

# one openroad session a stage, with script, input, output, log name and extra environment
define stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): $(2) -> $(3)"
	@start=$$(date +%s); \
	$(5) STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) $(PIN) openroad -exit -no_init -threads $(NUM_CORES) \
	  flow/$(1).tcl > $(LOGS)/$(or $(4),$(1)).log 2>&1 || { tail -20 $(LOGS)/$(or $(4),$(1)).log; exit 1; }; \
	echo "$(or $(4),$(1)) $$(($$(date +%s) - start)) s" >> $(LOGS)/times.txt
endef

.PHONY: signoff final-targets cts io-hold route eco antenna split-nets split-nets-final split-nets-bad finish clock-report clock-report-bad synth floorplan place check-targets check-targets-bad report-placed flow-checks-bad flow-ci clean-flow FORCE \
  model x-check x-check-rtl shift-sim shift-sim-sdf early signoff-ci ci

PYTHON_EXE ?= python3

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/placed.odb
report-placed: $(REPORTS)/placed_timing.txt

# ORFS runs synthesis only, from scratch so that every setting counts
$(BUILD)/1_synth.odb: $(VERILOG_FILES) $(SDC_FUNC) flow/config.mk
	@mkdir -p $(LOGS) $(REPORTS)
	rm -rf $(ORFS_WORK)
	@start=$$(date +%s); \
	$(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(VERILOG_FILES))" \
	  SDC_FILE=$(SDC_FUNC) synth > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }; \
	echo "synth $$(($$(date +%s) - start)) s" >> $(LOGS)/times.txt
	python3 flow/synth_cells.py $(ORFS_RESULTS)/1_2_yosys.v > $(REPORTS)/synth_cells.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

# rerun on a changed setting
SETTINGS = $(BUILD)/settings.txt
$(SETTINGS): FORCE
	@mkdir -p $(BUILD)
	@echo "$(DIE_SIZE) $(MACRO_HALO) $(PLACE_DENSITY) $(REPAIR_TNS_PERCENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SDC_FUNC)" \
	  | cmp -s - $@ || echo "$(DIE_SIZE) $(MACRO_HALO) $(PLACE_DENSITY) $(REPAIR_TNS_PERCENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SDC_FUNC)" > $@

FORCE:

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb flow/floorplan.tcl flow/load.tcl $(RULES) $(SETTINGS)
	$(call stage,floorplan,$<,$@)

$(BUILD)/3_macros.odb: $(BUILD)/2_floorplan.odb flow/macros.tcl flow/load.tcl $(RULES)
	$(call stage,macros,$<,$@)

# scan flops go in before the grid, because scan_replace crashes on IHP once the grid exists
$(BUILD)/4_scan.odb: $(BUILD)/3_macros.odb flow/scan_swap.tcl flow/scan_common.tcl flow/load.tcl $(RULES)
	$(call stage,scan_swap,$<,$@)

$(BUILD)/5_pdn.odb: $(BUILD)/4_scan.odb flow/pdn.tcl flow/load.tcl $(RULES)
	$(call stage,pdn,$<,$@)

$(BUILD)/6_global_place.odb: $(BUILD)/5_pdn.odb flow/place.tcl flow/load.tcl $(RULES)
	$(call stage,place,$<,$@)

# shift groups are balanced flop by flop once placement shows where each flop lies
$(BUILD)/7_groups.odb: $(BUILD)/6_global_place.odb flow/groups.tcl flow/scan_common.tcl flow/load.tcl $(RULES)
	$(call stage,groups,$<,$@)

$(BUILD)/8_stitch.odb: $(BUILD)/7_groups.odb flow/stitch.tcl flow/scan_common.tcl flow/scan_ports.tcl flow/load.tcl $(RULES)
	$(call stage,stitch,$<,$@)

$(BUILD)/placed.odb: $(BUILD)/8_stitch.odb flow/repair.tcl flow/load.tcl $(RULES) $(SETTINGS)
	$(call stage,repair,$<,$@)

# a constraint that matches nothing is only a warning to OpenSTA, so the log is searched for one
UNMATCHED = grep -E "STA-[0-9]+\] .*(not found|no valid objects)"
define unmatched_check
	@if $(UNMATCHED) $(LOGS)/$(1).log; then echo "$(1): constraints that match nothing"; exit 1; fi
endef

$(REPORTS)/placed_timing.txt: $(BUILD)/placed.odb flow/report_placed.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE)
	$(call stage,report_placed,$<,$(REPORTS)/placed_timing_func.txt,report_placed_func,MODE=func)
	$(call unmatched_check,report_placed_func)
	$(call stage,report_placed,$<,$(REPORTS)/placed_timing_shift.txt,report_placed_shift,MODE=shift)
	$(call unmatched_check,report_placed_shift)
	$(call stage,report_placed,$<,$(REPORTS)/placed_timing_capture.txt,report_placed_capture,MODE=capture)
	$(call unmatched_check,report_placed_capture)
	cat $(REPORTS)/placed_timing_func.txt $(REPORTS)/placed_timing_shift.txt $(REPORTS)/placed_timing_capture.txt > $@

CHECK_TARGETS = openroad -python -exit -no_init flow/check_targets.py --odb $(BUILD)/placed.odb --halo $(MACRO_HALO)

check-targets: $(BUILD)/placed.odb
	$(CHECK_TARGETS) --config flow/config.mk --report $(REPORTS)/targets.txt

# bad case, wrong routing layers
check-targets-bad: $(BUILD)/placed.odb
	@$(CHECK_TARGETS) --config tests/cases/flow_bad_layers.mk --report $(REPORTS)/targets_bad.txt \
	  > /dev/null; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^MISS signal routing layers" $(REPORTS)/targets_bad.txt; then \
	  echo "check_targets failed tests/cases/flow_bad_layers.mk on its routing layers, as it must"; \
	else echo "check_targets did not fail tests/cases/flow_bad_layers.mk (exit $$status)"; exit 1; fi

$(REPORTS)/placed.png: $(BUILD)/placed.odb flow/placement_outline.tcl flow/draw_placement.py
	STAGE_INPUT=$< STAGE_OUTPUT=$(BUILD)/placed_outline.txt openroad -exit -no_init flow/placement_outline.tcl \
	  > $(LOGS)/image.log 2>&1
	$(PYTHON_EXE) flow/draw_placement.py $(BUILD)/placed_outline.txt $@

# bad cases of the flow checks
flow-checks-bad: $(BUILD)/placed.odb
	@mkdir -p $(LOGS)
	@STAGE_INPUT=$< STAGE_OUTPUT=$(LOGS)/bad_unmatched.txt MODE=func SDC_FUNC=tests/cases/flow_unmatched.sdc $(PIN) openroad -exit -no_init \
	  -threads $(NUM_CORES) flow/report_placed.tcl > $(LOGS)/bad_unmatched.log 2>&1; \
	if $(UNMATCHED) -q $(LOGS)/bad_unmatched.log; then echo "tests/cases/flow_unmatched.sdc: unmatched pin found, as it must"; \
	else echo "tests/cases/flow_unmatched.sdc was not caught"; exit 1; fi
	@sed -f tests/cases/flow_unconstrained.sed $(SDC_FUNC) > $(LOGS)/bad_unconstrained.sdc
	@STAGE_INPUT=$< STAGE_OUTPUT=$(LOGS)/bad_unconstrained.txt MODE=func SDC_FUNC=$(LOGS)/bad_unconstrained.sdc $(PIN) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/report_placed.tcl > $(LOGS)/bad_unconstrained.log 2>&1; \
	if grep -q "FLW-0070.*tx_data" $(LOGS)/bad_unconstrained.log; then echo "tests/cases/flow_unconstrained.sed: tx_data unconstrained, as it must"; \
	else echo "tests/cases/flow_unconstrained.sed was not caught"; exit 1; fi
	@sed -f tests/cases/capture_misspelt_port.sed $(SDC_CAPTURE) > $(LOGS)/bad_capture.sdc
	@STAGE_INPUT=$< STAGE_OUTPUT=$(LOGS)/bad_capture.txt MODE=capture SDC_CAPTURE=$(LOGS)/bad_capture.sdc $(PIN) openroad -exit -no_init \
	  -threads $(NUM_CORES) flow/report_placed.tcl > $(LOGS)/bad_capture.log 2>&1; \
	if $(UNMATCHED) -q $(LOGS)/bad_capture.log; then echo "tests/cases/capture_misspelt_port.sed: unmatched port found, as it must"; \
	else echo "tests/cases/capture_misspelt_port.sed was not caught"; exit 1; fi
	@STAGE_INPUT=$< $(PIN) openroad -exit -no_init -threads $(NUM_CORES) tests/cases/flow_macro_overlap.tcl \
	  > $(LOGS)/bad_macro.log 2>&1 && { echo "tests/cases/flow_macro_overlap.tcl was not caught"; exit 1; }; \
	if grep -q "FLW-0063.*overlaps" $(LOGS)/bad_macro.log; then echo "tests/cases/flow_macro_overlap.tcl failed the macro check, as it must"; \
	else echo "tests/cases/flow_macro_overlap.tcl failed without the macro message"; exit 1; fi
	@STAGE_INPUT=$< $(PIN) openroad -exit -no_init -threads $(NUM_CORES) tests/cases/flow_floating_supply.tcl \
	  > $(LOGS)/bad_supply.log 2>&1 && { echo "tests/cases/flow_floating_supply.tcl was not caught"; exit 1; }; \
	if grep -q "FLW-0061" $(LOGS)/bad_supply.log; then echo "tests/cases/flow_floating_supply.tcl failed the supply check, as it must"; \
	else echo "tests/cases/flow_floating_supply.tcl failed without the supply message"; exit 1; fi

flow-ci: check-targets check-targets-bad flow-checks-bad report-placed $(REPORTS)/placed.png

clean-flow:
	rm -rf $(BUILD)

model:
	$(MAKE) -C model

x-check-rtl:
	tests/x_after_reset/run.sh
	tests/x_after_reset/run.sh --bad

X_DB ?= $(BUILD)/placed.odb
x-check: x-check-rtl $(X_DB)
	tests/x_after_reset/run.sh $(X_DB)

SHIFT_DB ?= $(BUILD)/placed.odb
SHIFT_SIM = python3 tests/shift_sim/run.py --odb $(SHIFT_DB) --chains $(REPORTS)/chains.txt

shift-sim: $(SHIFT_DB)
	$(SHIFT_SIM)
	$(SHIFT_SIM) --bad moved-flop
	$(SHIFT_SIM) --bad swapped-groups
	$(SHIFT_SIM) --bad unheld-cle
	$(SHIFT_SIM) --bad live-enable

# the same run with the fast corner's delays from an SDF of the database. icarus performs no
# timing check, so a hold miss shows only where data passes a clock edge
SHIFT_SPEF ?=
SHIFT_SDF = build/shift_sim/$(notdir $(basename $(SHIFT_DB)))_fast.sdf

shift-sim-sdf: $(SHIFT_DB)
	@mkdir -p build/shift_sim
	CORNER=fast STAGE_INPUT=$(SHIFT_DB) SPEF=$(SHIFT_SPEF) SDF=$(SHIFT_SDF) $(PIN) openroad -exit -no_init \
	  -threads $(NUM_CORES) tests/shift_sim/write_sdf.tcl > build/shift_sim/write_sdf.log 2>&1 \
	  || { tail -20 build/shift_sim/write_sdf.log; exit 1; }
	$(SHIFT_SIM) --sdf $(SHIFT_SDF) --timeout 3600
	$(SHIFT_SIM) --sdf $(SHIFT_SDF) --bad late-clock --timeout 3600

# signoff's --only and --early runs give SIGNOFF PARTIAL at best, and that is their pass
SIGNOFF_CPUS ?= $(CPUS)
SIGNOFF = taskset -c $(SIGNOFF_CPUS) signoff run signoff/halesia_uhs2.toml -j $(NUM_CORES)

define signoff_partial
	@mkdir -p build
	@$(SIGNOFF) $(1) --out $(2) 2>&1 | tee $(2).log; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] || ! grep -q "^SIGNOFF PARTIAL" $(2).log; then \
	  echo "signoff $(1): exit $$status, no SIGNOFF PARTIAL"; exit 1; fi
endef

early: $(BUILD)/placed.odb
	$(call signoff_partial,--early $(BUILD)/placed.odb,build/signoff-early)

comma = ,
signoff-ci:
	$(call signoff_partial,--only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,build/signoff-ci)

CI_STEPS = x-check-rtl link-stop-test bench-bad split-nets-bad place flow-ci

# the sign-off checks of the sources run beside the flow, on the cores that the flow leaves free,
# and the early sign-off of the placement beside the flow's own checks of it
ci:
	@mkdir -p build; start=$$(date +%s); passed=0; failed=0; missed=""; \
	( $(MAKE) --no-print-directory signoff-ci SIGNOFF_CPUS=8-14 NUM_CORES=7 > build/ci-signoff.out 2>&1; \
	  echo $$? > build/ci-signoff.status ) & \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if [ $$step = flow-ci ]; then \
	    ( $(MAKE) --no-print-directory early > build/ci-early.out 2>&1; echo $$? > build/ci-early.status ) & \
	  fi; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	wait; \
	for step in early signoff; do \
	  echo "ci: $$step"; cat build/ci-$$step.out; \
	  if [ "$$(cat build/ci-$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	echo "ci: $$(( ($$(date +%s) - start) / 60 )) min, failed:$${missed:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# stages from here on run outside CI
# read capture and flash output structures at their pads, built before the trees
$(BUILD)/pad_side.odb: $(BUILD)/placed.odb flow/pad_side.tcl flow/scan_common.tcl flow/load.tcl $(RULES)
	$(call stage,pad_side,$<,$@)

# bad cases, each an edit of the placed database
define pad_side_bad
	@STAGE_INPUT=$(BUILD)/placed.odb STAGE_OUTPUT=$(LOGS)/pad_side_$(1).odb $(PIN) openroad -exit -no_init \
	  tests/cases/pad_side_$(1).tcl > $(LOGS)/pad_side_$(1)_edit.log 2>&1 || { tail -5 $(LOGS)/pad_side_$(1)_edit.log; exit 1; }
	@STAGE_INPUT=$(LOGS)/pad_side_$(1).odb STAGE_OUTPUT=$(LOGS)/pad_side_$(1)_out.odb REPORTS_DIR=$(LOGS) $(PIN) openroad -exit \
	  -no_init -threads $(NUM_CORES) flow/pad_side.tcl > $(LOGS)/pad_side_$(1).log 2>&1 && \
	  { echo "tests/cases/pad_side_$(1).tcl was not caught"; exit 1; }; \
	if grep -q "$(2)" $(LOGS)/pad_side_$(1).log; then echo "tests/cases/pad_side_$(1).tcl stopped the stage with $(2), as it must"; \
	else echo "tests/cases/pad_side_$(1).tcl stopped the stage without $(2)"; exit 1; fi
	@rm -f $(LOGS)/pad_side_$(1)*.odb
endef

pad-side-bad: $(BUILD)/placed.odb
	$(call pad_side_bad,blocked_pad,FLW-0128)
	$(call pad_side_bad,loose_register,FLW-0123)

$(BUILD)/cts_func.odb: $(BUILD)/pad_side.odb flow/cts.tcl $(RULES) flow/scan_common.tcl $(SDC_FUNC)
	$(call stage,cts,$<,$@)

$(BUILD)/cts.odb: $(BUILD)/cts_func.odb flow/cts.tcl $(SDC_SHIFT)
	$(call stage,cts,$<,$@,cts_shift,CTS_STEP=shift_hold)

# interface hold, the slow corner and then the fast one, each loaded alone
$(BUILD)/io_hold.odb: $(BUILD)/cts.odb flow/io_hold.tcl $(RULES) $(SDC_FUNC)
	$(call stage,io_hold,$<,$(BUILD)/io_hold_slow.odb,io_hold_slow,CORNER=slow)
	$(call stage,io_hold,$(BUILD)/io_hold_slow.odb,$@,io_hold_fast,CORNER=fast)

# route.tcl stops after writing route_grt.odb when global route overflows or setup is below ROUTE_SETUP_FLOOR
$(BUILD)/route.odb: $(BUILD)/io_hold.odb flow/route.tcl flow/load.tcl $(RULES)
	$(call stage,route,$<,$@)

# repair on extracted wires, func and then shift with the slow and fast corners together, then
# the interface pins with the slow corner alone, which also sees the setup cost of every hold
# fix. fast-corner hold at the interface pins rests on the interface hold stage, and capture hold
# on the func session, whose hold checks cover the same paths within each tree. each session reads the
# SPEF of a separate extraction session and routes only its changed nets
EXTRACT = $(call stage,extract,$(1),$(2).spefs,extract_$(notdir $(basename $(1))),EXTRACT_CORNERS="$(3)" RCX_RULES=$(RCX_RULES))
$(BUILD)/eco.odb: $(BUILD)/route.odb flow/eco.tcl flow/extract.tcl flow/pad_hold.tcl $(RULES) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE)
	$(call EXTRACT,$<,$(BUILD)/eco_in_func,slow fast)
	$(call stage,eco,$<,$(BUILD)/eco_func.odb,eco_func,MODE=func ECO_CORNERS="slow fast" SPEF_STEM=$(BUILD)/eco_in_func)
	$(call EXTRACT,$(BUILD)/eco_func.odb,$(BUILD)/eco_in_shift,slow fast)
	$(call stage,eco,$(BUILD)/eco_func.odb,$(BUILD)/eco_shift.odb,eco_shift,MODE=shift ECO_CORNERS="slow fast" SPEF_STEM=$(BUILD)/eco_in_shift)
	$(call EXTRACT,$(BUILD)/eco_shift.odb,$(BUILD)/eco_in_io,slow)
	$(call stage,eco,$(BUILD)/eco_shift.odb,$@,eco_io,MODE=func ECO_CORNERS=slow SPEF_STEM=$(BUILD)/eco_in_io)
	rm -f $(BUILD)/eco_in_*.spef

# the misses that the ECO reroutes leave, one corner a session as the sign-off times them. hold at
# the fast corner with the interface paths included comes first, then capture-mode hold at the fast
# corner, then setup and hold at the slow corner, three times. capture mode needs its own session:
# on the r23 trial the sign-off read capture hold at -0.098 ns (fast) on flash A capture_first[0]
# -> retimed_first[0], a path that exists only in capture mode, where the capture registers take
# the group clock through the falling branch (in func the same registers are clocked by the
# returned strobe). the first slow session asks 0.1 ns of setup for what its reroute can cost a
# repaired path: on r23 it stopped at +0.069 ns with a 0.05 ns margin and the sign-off read
# -0.051 ns after its reroute. the next two time the one before on a new extraction, and each
# stands down where setup and hold are met, since a repair of a met path and its reroute lost
# 0.1 ns on the r23 trial
$(BUILD)/eco_last.odb: $(BUILD)/eco.odb flow/eco.tcl flow/extract.tcl flow/pad_hold.tcl $(RULES) $(SDC_FUNC) $(SDC_CAPTURE)
	$(call EXTRACT,$<,$(BUILD)/eco_in_last_fast,fast)
	$(call stage,eco,$<,$(BUILD)/eco_last_fast.odb,eco_last_fast,MODE=func ECO_CORNERS=fast ECO_NAME=last_fast SPEF_STEM=$(BUILD)/eco_in_last_fast)
	$(call EXTRACT,$(BUILD)/eco_last_fast.odb,$(BUILD)/eco_in_last_capture,fast)
	$(call stage,eco,$(BUILD)/eco_last_fast.odb,$(BUILD)/eco_last_capture.odb,eco_last_capture,MODE=capture ECO_CORNERS=fast ECO_NAME=last_capture SPEF_STEM=$(BUILD)/eco_in_last_capture)
	$(call EXTRACT,$(BUILD)/eco_last_capture.odb,$(BUILD)/eco_in_last_slow,slow)
	$(call stage,eco,$(BUILD)/eco_last_capture.odb,$(BUILD)/eco_last_slow.odb,eco_last_slow,MODE=func ECO_CORNERS=slow ECO_NAME=last_slow ECO_SETUP_MARGIN=0.1 ECO_WIRE_REPAIR=0 SPEF_STEM=$(BUILD)/eco_in_last_slow)
	$(call EXTRACT,$(BUILD)/eco_last_slow.odb,$(BUILD)/eco_in_last_slow2,slow)
	$(call stage,eco,$(BUILD)/eco_last_slow.odb,$(BUILD)/eco_last_slow2.odb,eco_last_slow2,MODE=func ECO_CORNERS=slow ECO_NAME=last_slow2 ECO_SETUP_MARGIN=0.05 ECO_WIRE_REPAIR=0 ECO_STAND_DOWN_IF_MET=1 SPEF_STEM=$(BUILD)/eco_in_last_slow2)
	$(call EXTRACT,$(BUILD)/eco_last_slow2.odb,$(BUILD)/eco_in_last_slow3,slow)
	$(call stage,eco,$(BUILD)/eco_last_slow2.odb,$@,eco_last_slow3,MODE=func ECO_CORNERS=slow ECO_NAME=last_slow3 ECO_SETUP_MARGIN=0.05 ECO_WIRE_REPAIR=0 ECO_STAND_DOWN_IF_MET=1 SPEF_STEM=$(BUILD)/eco_in_last_slow3)
	rm -f $(BUILD)/eco_in_last_*.spef

$(BUILD)/antenna.odb: $(BUILD)/eco_last.odb flow/antenna.tcl flow/load.tcl $(RULES)
	$(call stage,antenna,$<,$@)

# nets whose extracted RC network is split in pieces, though lvs joins their pins (r33: net34906,
# the sign-off's parasitics check failed on it at every corner, and its wire was the same from the
# route stage on): each round extracts the database, lists such nets (flow/split_nets.py) and
# routes them again with new guides, the second round with the cells of the pins apart mirrored
# in place so that the router reaches them at other points. the second round's output is extracted once more, and the
# project check split-nets-final fails while that extraction holds a split net. the flow goes on,
# so that the sign-off still judges the rest of the layout
SPLIT_CHECK = python3 flow/split_nets.py $(1)_slow.spef $(2) > $(REPORTS)/$(notdir $(1)).txt || { cat $(REPORTS)/$(notdir $(1)).txt; exit 1; }
$(BUILD)/split_nets.odb: $(BUILD)/antenna.odb flow/split_nets.tcl flow/split_nets.py flow/extract.tcl flow/load.tcl $(RULES)
	$(call EXTRACT,$<,$(BUILD)/split_in_1,slow)
	$(call SPLIT_CHECK,$(BUILD)/split_in_1,--list $(REPORTS)/split_nets_1.list)
	$(call stage,split_nets,$<,$(BUILD)/split_nets_1.odb,split_nets_1,SPLIT_LIST=$(REPORTS)/split_nets_1.list SPLIT_ROUND=1)
	$(call EXTRACT,$(BUILD)/split_nets_1.odb,$(BUILD)/split_in_2,slow)
	$(call SPLIT_CHECK,$(BUILD)/split_in_2,--list $(REPORTS)/split_nets_2.list)
	$(call stage,split_nets,$(BUILD)/split_nets_1.odb,$(BUILD)/split_nets_2.odb,split_nets_2,SPLIT_LIST=$(REPORTS)/split_nets_2.list SPLIT_ROUND=2 SPLIT_FLIP=1)
	$(call EXTRACT,$(BUILD)/split_nets_2.odb,$(BUILD)/split_in_3,slow)
	$(call SPLIT_CHECK,$(BUILD)/split_in_3,)
	rm -f $(BUILD)/split_in_*.spef
	cp $(BUILD)/split_nets_2.odb $@

split-nets-final: $(BUILD)/split_nets.odb
	@if grep -q "^nets [1-9][0-9]* split 0$$" $(REPORTS)/split_in_3.txt; then grep "^nets" $(REPORTS)/split_in_3.txt; \
	else echo "split nets on the last extraction:"; cat $(REPORTS)/split_in_3.txt; exit 1; fi

# bad case, a SPEF with one net in two pieces
split-nets-bad:
	@python3 flow/split_nets.py tests/cases/split_net_case.spef --fail > /dev/null 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && python3 flow/split_nets.py tests/cases/split_net_case.spef | grep -q "^split split_here: 2 pieces"; then \
	  echo "flow/split_nets.py failed tests/cases/split_net_case.spef, as it must"; \
	else echo "flow/split_nets.py did not fail tests/cases/split_net_case.spef (exit $$status)"; exit 1; fi

$(BUILD)/final.odb: $(BUILD)/split_nets.odb flow/finish.tcl flow/fill_front.py flow/load.tcl $(RULES)
	$(call stage,finish,$<,$@,,PYTHON_EXE=$(PYTHON_EXE))

cts: $(BUILD)/cts.odb
io-hold: $(BUILD)/io_hold.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco_last.odb
antenna: $(BUILD)/antenna.odb
split-nets: $(BUILD)/split_nets.odb
finish: $(BUILD)/final.odb

CLOCK_DB ?= $(BUILD)/cts.odb
CLOCK_REPORT = RCX_RULES=$(RCX_RULES) $(PIN) tclsh flow/clock_report.tcl --odb $(CLOCK_DB)

clock-report: $(CLOCK_DB)
	$(CLOCK_REPORT) --report $(REPORTS)/clock_report.txt

# bad cases, a limit tighter than any tree, and SRAM clock pins moved late together, which leaves
# every class within the limits but not the group
clock-report-bad: $(CLOCK_DB)
	@$(CLOCK_REPORT) $$(grep -v '^#' tests/cases/clock_tight_limit.args) --report $(REPORTS)/clock_report_bad.txt \
	  > /dev/null 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^MISS func slow core " $(REPORTS)/clock_report_bad.txt; then \
	  echo "clock_report failed tests/cases/clock_tight_limit.args, as it must"; \
	else echo "clock_report did not fail tests/cases/clock_tight_limit.args (exit $$status)"; exit 1; fi
	@mkdir -p $(LOGS)
	@STAGE_INPUT=$(CLOCK_DB) STAGE_OUTPUT=$(LOGS)/clock_late_sram.odb $(PIN) openroad -exit -no_init tests/cases/clock_late_sram.tcl \
	  > $(LOGS)/clock_late_sram.log 2>&1 || { tail -5 $(LOGS)/clock_late_sram.log; exit 1; }
	@RCX_RULES=$(RCX_RULES) $(PIN) tclsh flow/clock_report.tcl --odb $(LOGS)/clock_late_sram.odb $$(grep -v '^#' tests/cases/clock_late_sram.args) \
	  --report $(REPORTS)/clock_report_late_sram.txt > /dev/null 2>&1; status=$$?; rm -f $(LOGS)/clock_late_sram.odb; \
	if [ $$status -eq 1 ] && grep -q "^MISS shift slow g[0-3] " $(REPORTS)/clock_report_late_sram.txt; then \
	  echo "clock_report failed tests/cases/clock_late_sram.tcl, as it must"; \
	else echo "clock_report did not fail tests/cases/clock_late_sram.tcl (exit $$status)"; exit 1; fi

include flow/eco.mk flow/eco_bench.mk flow/views.mk flow/pictures.mk flow/project_checks.mk flow/calibration.mk flow/scan.mk flow/fill.mk tests/mutant_proofs/proofs.mk tests/defects/defects.mk flow/test_control.mk flow/exceptions.mk tests/bench_bad.mk

# the whole sign-off outside CI. the layout is built from the committed sources, then the sign-off
# command and the project checks run on the final database, each check beside the bad input it
# must fail on. the checks run on the cores that the sign-off command leaves free, and the drop
# check, which reads the sign-off's power, runs after it
SIGNOFF_STEPS = clock-report clock-report-bad shift-sim shift-sim-sdf x-check hold-share hold-share-bad chain-report chain-report-bad pad-side-bad fill-bad \
  final-targets split-nets-final split-nets-bad views-check views-check-bad mutant-proofs defect-tests link-stop-test test-control test-control-bad
SIGNOFF_LATE_STEPS = ir-drop ir-drop-bad
CHECK_CPUS ?= 8-14
CHECK_CORES ?= 7
FINAL = CLOCK_DB=$(BUILD)/final.odb SHIFT_DB=$(BUILD)/final.odb SHIFT_SPEF=$(VIEW_STEM)_fast.spef X_DB=$(BUILD)/final.odb TEST_CONTROL_DB=$(BUILD)/final.odb

final-targets: $(BUILD)/final.odb
	openroad -python -exit -no_init flow/check_targets.py --odb $< --halo $(MACRO_HALO) \
	  --config flow/config.mk --report $(REPORTS)/final_targets.txt

signoff: $(BUILD)/final.odb views
	@mkdir -p build; passed=0; failed=0; open=0; missed=""; \
	( taskset -c $(SIGNOFF_CPUS) signoff run signoff/halesia_uhs2.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) > build/signoff.log 2>&1; \
	  echo $$? > build/signoff.status ) & \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $(FINAL) CPUS=$(CHECK_CPUS) NUM_CORES=$(CHECK_CORES) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	wait; cat build/signoff.log; \
	if grep -q "^SIGNOFF PASS" build/signoff.log; then passed=$$((passed + 1)); \
	elif grep -q "^SIGNOFF OPEN" build/signoff.log; then open=1; echo "signoff: OPEN, every miss is on the pending list"; \
	else failed=$$((failed + 1)); missed="$$missed signoff"; fi; \
	for step in $(SIGNOFF_LATE_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $(FINAL) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	echo "signoff: failed:$${missed:- none}"; \
	if [ $$open -eq 1 ]; then echo "$$passed passed, $$open open, $$failed failed"; \
	else echo "$$passed passed, $$failed failed"; fi; \
	[ $$failed -eq 0 ] && [ $$open -eq 0 ]
