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
