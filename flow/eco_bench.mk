# release 1.2 bench on the patched copy under $(ECO_SRC)
.PHONY: eco-bench eco-bench-bad

eco-bench: SIGNOFF = taskset -c $(SIGNOFF_CPUS) signoff run signoff/halesia_uhs2_eco.toml -j $(NUM_CORES)
eco-bench: eco-src
	$(call signoff_partial,--only design$(comma)bench,$(ECO_BUILD)/signoff-bench)

# the patched bench on RTL variants of tests/cases, each of which one run must fail with the named message
ECO_BAD = $(ECO_BUILD)/bench_bad
ECO_BAD_CASES = status_clear_wins status_bit7_kept control_reset_enabled

ECO_BAD_RUN_status_clear_wins = power
ECO_BAD_TEXT_status_clear_wins = bit 7 lost to a clearing write
ECO_BAD_RUN_status_bit7_kept = power
ECO_BAD_TEXT_status_bit7_kept = after bit 7 was written as 1
ECO_BAD_RUN_control_reset_enabled = reset_core
ECO_BAD_TEXT_control_reset_enabled = after a core reset: write command answered

ECO_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_KIT_MODELS = $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(ECO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(ECO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(ECO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(ECO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_PIN ?= $(PIN)

eco-bench-bad: $(ECO_BAD_CASES:%=$(ECO_BAD)/%.caught)

# verilator refuses an inout pad wired to the input port of pad_in, so the input pad gets an input pin
$(ECO_BAD)/sg13g2_io.v: $(ECO_KIT)/sg13g2_io/verilog/sg13g2_io.v
	@mkdir -p $(ECO_BAD)
	sed '/^module sg13g2_IOPadIn /,/^endmodule/ s/^\(\s*\)inout pad;/\1input pad;/' $< > $@
	grep -A6 '^module sg13g2_IOPadIn ' $@ | grep -q 'input pad;'

$(ECO_BAD)/%.caught: tests/cases/eco_%.patch $(ECO_BUILD)/src.stamp $(ECO_BAD)/sg13g2_io.v $(ECO_KIT_MODELS)
	rm -rf $(ECO_BAD)/$* $@
	mkdir -p $(ECO_BAD)/$*
	cp -r $(ECO_SRC)/rtl $(ECO_BAD)/$*/
	patch -s -p1 -d $(ECO_BAD)/$* < $<
	$(ECO_PIN) verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(ECO_BAD)/$*/obj --cc --main --exe --prefix Vbench \
	  --top-module halesia_uhs2_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -I$(ECO_SRC)/tb -I$(ECO_BAD)/$*/rtl $(ECO_BAD)/sg13g2_io.v $(ECO_KIT_MODELS) $(addprefix $(ECO_BAD)/$*/,$(ECO_RTL_FILES)) \
	  $(ECO_SRC)/tb/halesia_uhs2_tb.sv > $(ECO_BAD)/$*/build.log 2>&1 || { tail -20 $(ECO_BAD)/$*/build.log; exit 1; }
	$(ECO_PIN) $(MAKE) -s -C $(ECO_BAD)/$*/obj -f Vbench.mk -j $(NUM_CORES) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  >> $(ECO_BAD)/$*/build.log 2>&1 || { tail -20 $(ECO_BAD)/$*/build.log; exit 1; }
	@status=0; timeout 300 $(ECO_PIN) $(ECO_BAD)/$*/obj/bench +verilator+seed+1 +test=$(ECO_BAD_RUN_$*) \
	  > $(ECO_BAD)/$*/run.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "eco_$*: test=$(ECO_BAD_RUN_$*) ran past 300 s"; exit 1; fi; \
	if grep -q '^BENCH PASS' $(ECO_BAD)/$*/run.log || ! grep -q '^BENCH FAIL: ' $(ECO_BAD)/$*/run.log \
	  || ! grep -q '$(ECO_BAD_TEXT_$*)' $(ECO_BAD)/$*/run.log; then \
	  grep '^BENCH' $(ECO_BAD)/$*/run.log | tail -5; \
	  echo "tests/cases/eco_$*.patch was not caught by test=$(ECO_BAD_RUN_$*) with '$(ECO_BAD_TEXT_$*)'"; exit 1; fi
	@grep -m 3 '^BENCH FAIL' $(ECO_BAD)/$*/run.log
	@echo "tests/cases/eco_$*.patch failed test=$(ECO_BAD_RUN_$*), as it must"
	@touch $@
