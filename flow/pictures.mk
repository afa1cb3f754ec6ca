LAYOUT_GDS ?= $(BUILD)/final.gds
CONGESTION_ODB ?= $(BUILD)/route_grt.odb

.PHONY: layout-picture congestion-picture ir-picture

layout-picture:
	@mkdir -p $(REPORTS)
	$(PIN) $(PYTHON_EXE) flow/draw_layout.py $(LAYOUT_GDS) $(REPORTS)/layout.png

# the global-routed database holds both the guides and grt's gcell capacity and usage
congestion-picture:
	@mkdir -p $(LOGS) $(REPORTS)
	@STAGE_INPUT=$(CONGESTION_ODB) STAGE_OUTPUT=$(BUILD)/congestion_map.txt $(PIN) openroad -exit -no_init -threads 1 \
	  flow/congestion_map.tcl > $(LOGS)/congestion_map.log 2>&1 || { tail -3 $(LOGS)/congestion_map.log; exit 1; }
	$(PIN) $(PYTHON_EXE) flow/draw_congestion.py $(BUILD)/congestion_map.txt $(REPORTS)/congestion.png

# drop map of each rail from the sign-off voltage files
IR_DIR ?= build/signoff/$(DESIGN_NAME)/ir

ir-picture:
	@mkdir -p $(REPORTS)
	for net in VDD VSS; do \
	  $(PIN) $(PYTHON_EXE) flow/draw_ir.py $(IR_DIR)/$$net.voltage.csv $(REPORTS)/ir_$$net.png || exit 1; \
	done
