export DESIGN_NAME = numazu_fse
export DESIGN_NICKNAME = numazu_fse
export PLATFORM = asap7

export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export SDC_FILE = $(FLOW_DIR)sdc/func.sdc

# macros
MACROS = fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943
export LAYER_PARASITICS_FILE = $(FLOW_DIR)setup.tcl


include $(FLOW_DIR)layout.mk
include $(FLOW_DIR)clock.mk
include $(FLOW_DIR)route.mk
