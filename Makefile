SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec

DESIGN := numazu_fse
NUM_CORES := 8
BUILD ?= build/$(DESIGN)
RTL ?= rtl/fse_pkg.sv $(filter-out rtl/fse_pkg.sv,$(sort $(wildcard rtl/*.sv)))

WORK_HOME := $(abspath $(BUILD))
RESULTS := $(BUILD)/results/asap7/$(DESIGN)/base

# the platform overwrites DONT_USE_CELLS, so it is given here; DFFHQx4 has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	VERILOG_FILES="$(abspath $(RTL))"

.PHONY: all test synth floorplan place check-place check-floorplan bumps early ci clean

all: place

test:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench

# synthesis
$(RESULTS)/1_2_yosys.v: $(RTL) flow/config.mk
	$(ORFS) do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v flow/sdc/func.sdc flow/setup.tcl
	cp flow/sdc/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

synth: $(RESULTS)/1_synth.odb

# floorplan
$(BUILD)/outline.mk: $(RESULTS)/1_synth.odb flow/outline.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=outline OUTLINE_FILE=$(abspath $@)

$(RESULTS)/2_1_floorplan.odb: $(BUILD)/outline.mk flow/layout.mk flow/reserve.tcl flow/scan_swap.tcl flow/routing.tcl
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb flow/floorplan.tcl flow/pins.tcl
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# placement
$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb flow/place.tcl
	$(ORFS) do-3_3_place_gp

place: $(RESULTS)/3_3_place_gp.odb

# checks on the placed database
check-place: $(RESULTS)/3_3_place_gp.odb
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_$$mode \
	    CHECK_ODB=$(abspath $<) CHECK_SDC=$(CURDIR)/flow/sdc/$$mode.sdc; \
	done

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(abspath $<)

# power sources under the bump pads, at the nominal map and shifted by half a pitch
bumps: $(RESULTS)/2_floorplan.odb flow/bumps.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=bumps_nominal \
	  BUMP_ODB=$(abspath $<) BUMP_OFFSET=25 BUMP_FILE=$(CURDIR)/signoff/bumps_nominal.toml
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=bumps_shifted \
	  BUMP_ODB=$(abspath $<) BUMP_OFFSET=50 BUMP_FILE=$(CURDIR)/signoff/bumps_shifted.toml

early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/$(DESIGN).toml --early $<

ci: test place check-place early check-floorplan

clean:
	rm -rf $(BUILD)
