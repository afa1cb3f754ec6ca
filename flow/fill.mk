# front-end fill on a small die that fails AFil.g and GFil.g unfilled and must clear both filled
FILL_CASE = $(BUILD)/fill_case
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: fill-bad

fill-bad:
	@mkdir -p $(FILL_CASE)
	@$(PYTHON_EXE) tests/cases/fill_front_case.py $(FILL_CASE)/bare.gds
	@$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r flow/fill_front.py -rd input=$(FILL_CASE)/bare.gds \
	  -rd output=$(FILL_CASE)/filled.gds > $(FILL_CASE)/fill.log 2>&1 || { tail -5 $(FILL_CASE)/fill.log; exit 1; }
	@for case in bare filled; do \
	  $(KLAYOUT_KIT) klayout -b -r $(DENSITY_DECK) -rd input=$(FILL_CASE)/$$case.gds \
	    -rd report=$(abspath $(FILL_CASE))/$$case.lyrdb > $(FILL_CASE)/$$case.log 2>&1 || { tail -5 $(FILL_CASE)/$$case.log; exit 1; }; \
	done
	@if grep -q "<category>'AFil.g'</category>" $(FILL_CASE)/bare.lyrdb && grep -q "<category>'GFil.g'</category>" $(FILL_CASE)/bare.lyrdb \
	  && ! grep -q "<category>'[AG]Fil.g'</category>" $(FILL_CASE)/filled.lyrdb; then \
	  echo "fill_front cleared AFil.g and GFil.g on tests/cases/fill_front_case.py, which fails them unfilled"; \
	else echo "fill_front did not clear AFil.g and GFil.g on tests/cases/fill_front_case.py"; exit 1; fi
