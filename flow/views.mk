VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow fast typ
VIEW_MODES = func shift capture
VIEW_STEM = $(VIEWS)/$(DESIGN_NAME)

export TYP_LIB_FILES = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# the platform has a single OpenRCX rules file, so the slow and fast SPEF are scaled 12% up and
# down from nominal as in the sign-off extraction
RCX_RULES = $(PLATFORM_VIEWS)/rcx_patterns.rules

VIEW_REPORTS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/reports/timing_$(mode)_$(corner).txt))

VIEW_FILES = $(VIEW_STEM).gds $(VIEW_STEM).lef $(VIEW_STEM).v $(VIEW_STEM)_power.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).spef $(VIEW_STEM)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_STEM)_$(mode).sdc)

.PHONY: views views-check views-check-bad

views: $(VIEW_FILES) $(VIEW_REPORTS)

# timing reports of each mode and corner on the views' SPEF
$(VIEWS)/reports/timing_%.txt: $(VIEWS_DB) flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE) $(VIEW_FILES)
	@mkdir -p $(VIEWS)/reports
	$(call stage,views,$<,$@,views_reports_$*,VIEW=reports MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SPEF=$(VIEW_STEM)_$(word 2,$(subst _, ,$*)).spef)

# the finish stage writes the GDS beside the database
$(VIEW_STEM).gds: $(VIEWS_DB)
	@mkdir -p $(VIEWS)
	cp $(VIEWS_GDS) $@

$(VIEW_STEM).lef: $(VIEWS_DB) flow/views.tcl
	@mkdir -p $(VIEWS)
	$(call stage,views,$<,$@,views_abstract,VIEW=abstract)

$(VIEW_STEM).v $(VIEW_STEM)_power.v &: $(VIEWS_DB) flow/views.tcl
	@mkdir -p $(VIEWS)
	$(call stage,views,$<,$(VIEW_STEM).v,views_netlist,VIEW=netlist)

$(VIEW_STEM)_%.spef: $(VIEWS_DB) flow/views.tcl
	@mkdir -p $(VIEWS)
	$(call stage,views,$<,$@,views_spef_$*,VIEW=parasitics CORNER=$* RCX_RULES=$(RCX_RULES))

$(VIEW_STEM)_%.lib: $(VIEW_STEM)_%.spef $(VIEWS_DB) flow/views.tcl $(SDC_FUNC)
	$(call stage,views,$(VIEWS_DB),$@,views_lib_$*,VIEW=timing CORNER=$* SPEF=$<)

$(VIEW_STEM)_%.sdc: $(VIEWS_DB) flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE)
	@mkdir -p $(VIEWS)
	$(call stage,views,$<,$@,views_sdc_$*,VIEW=constraints MODE=$*)

CHECK_VIEWS = $(PIN) openroad -python -exit -no_init flow/check_views.py --odb $(VIEWS_DB) --design $(DESIGN_NAME) \
  --corners "$(VIEW_CORNERS)" --modes "$(VIEW_MODES)"

views-check: views
	@mkdir -p $(REPORTS)
	$(CHECK_VIEWS) --views $(VIEWS) --report $(REPORTS)/views.txt

# bad case, one view replaced by a sed edit of another. arguments are the sed script, the source
# view, the replaced view and the expected miss
define views_bad
	@rm -rf $(VIEWS)_bad; mkdir -p $(VIEWS)_bad $(REPORTS)
	@for file in $(filter-out $(3),$(notdir $(VIEW_FILES))); do ln -s ../views/$$file $(VIEWS)_bad/; done
	@sed -f tests/cases/$(1) $(VIEWS)/$(2) > $(VIEWS)_bad/$(3)
	@$(CHECK_VIEWS) --views $(VIEWS)_bad --report $(REPORTS)/views_bad_$(basename $(1)).txt > /dev/null 2>&1; \
	status=$$?; if [ $$status -eq 1 ] && grep -q "^MISS $(4):" $(REPORTS)/views_bad_$(basename $(1)).txt; then \
	  echo "check_views failed tests/cases/$(1) on $(4), as it must"; \
	else echo "check_views did not fail tests/cases/$(1) on $(4) (exit $$status)"; exit 1; fi
endef

views-check-bad: views
	$(call views_bad,views_truncated.sed,$(DESIGN_NAME).lef,$(DESIGN_NAME).lef,abstract pins)
	$(call views_bad,views_fast_as_slow.sed,$(DESIGN_NAME)_slow.lib,$(DESIGN_NAME)_fast.lib,liberty corner order)
