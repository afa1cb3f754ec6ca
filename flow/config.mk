export DESIGN_NAME = halesia_uhs2
export DESIGN_NICKNAME = halesia_uhs2
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE ?= $(PROJECT_DIR)/flow/halesia_uhs2_func.sdc

# kit views outside the platform folder
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(PLATFORM_VIEWS)/lef/sg13g2_io.lef \
                         $(PLATFORM_VIEWS)/lef/bondpad_70x70.lef \
                         $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_VIEWS)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(PLATFORM_VIEWS)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(PLATFORM_VIEWS)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                             $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# synthesis
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = /
export ABC_AREA = 1
# state machines keep their RTL encoding, to allow a register-by-register comparison with the RTL
export SYNTH_ARGS = -nofsm
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1

# keeps ABC from using input pads as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# signal routing stays below the core grid
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
