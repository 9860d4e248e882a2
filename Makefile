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

.PHONY: all test synth floorplan place scan cts grt route final gds check-place check-floorplan bumps early ci clean
.PHONY: views eco signoff signoff-shifted signoff-own own-bad ir-map flush image xcheck

all: gds

test:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES)

# four-state simulation: no control output unknown after reset
xcheck:
	bash tests/xcheck/run.sh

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

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/strap_ends.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# placement
$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb flow/place.tcl
	$(ORFS) do-3_3_place_gp

place: $(RESULTS)/3_3_place_gp.odb

# scan chains, stitched by location ahead of the placement repair
$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb flow/scan_stitch.tcl flow/clock.mk
	$(ORFS) do-3_4_place_resized

$(RESULTS)/3_4_scan.v: $(RESULTS)/3_4_place_resized.odb

$(RESULTS)/3_place.odb: $(RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

scan: $(RESULTS)/3_place.odb

# clock tree and timing repair
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts.tcl flow/repair.tcl flow/scan_order.tcl flow/sdc/func.sdc
	$(ORFS) do-4_1_cts do-4_cts

cts: $(RESULTS)/4_cts.odb

# routing
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/route.mk flow/route.tcl
	$(ORFS) do-5_1_grt

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

# final database, netlist and stream-out
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

final: $(RESULTS)/6_final.odb

gds: $(RESULTS)/6_final.gds

# timing ECO on the routed database (flow/eco.tcl): SLVT swaps in place, then the final report and stream-out
ECO_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/eco
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco
ECO_SETUP_TARGET_PS := 10
ECO_HOLD_TARGET_PS := 10

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb flow/eco.tcl flow/sdc/func_scan.sdc
	mkdir -p $(ECO_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco ECO_IN=$(abspath $<) \
	  ECO_SPEF=$(abspath $(RESULTS))/6_final.spef ECO_OUT=$(abspath $@) \
	  ECO_SETUP_TARGET_PS=$(ECO_SETUP_TARGET_PS) ECO_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS_ECO) do-gds

eco: $(ECO_RESULTS)/6_final.gds

# own measurements and the chain flush, on the final database
# the final layout: the timing ECO's, or the routed database before it with VARIANT=base
VARIANT ?= eco
FINAL := $(BUILD)/results/asap7/$(DESIGN)/$(VARIANT)
OWN := $(abspath $(BUILD))/own
MEASURE = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/measure/$(1).tcl RUN_LOG_NAME_STEM=measure_$(2) MEASURE_ODB=$(abspath $(3)).odb

# hand-off views of the final layout; the timing models are written from constraints without the driving cell,
# one corner a session
VIEWS := $(BUILD)/views
VIEW = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=view_$(1)_$(2) VIEW_KIND=$(1) VIEW_CORNER=$(2) \
	VIEW_ODB=$(abspath $(FINAL))/6_final.odb VIEW_SPEF=$(abspath $(FINAL))/6_final.spef VIEW_OUT=$(abspath $(3))

views: $(FINAL)/6_final.gds
	mkdir -p $(VIEWS)
	for mode in func func_scan shift; do sed '/^set_driving_cell/d' flow/sdc/$$mode.sdc > $(VIEWS)/$$mode.model.sdc; done
	$(call VIEW,lef,typical,$(VIEWS)/$(DESIGN).lef)
	for corner in slow typical fast; do \
	  $(call VIEW,lib,$$corner,$(VIEWS)/$(DESIGN)_$$corner.lib) \
	    VIEW_SDC="$(abspath $(VIEWS))/func.model.sdc $(abspath $(VIEWS))/func_scan.model.sdc"; \
	done
	cp $(FINAL)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(FINAL)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(FINAL)/6_final.spef $(VIEWS)/$(DESIGN).spef
	cp flow/sdc/func.sdc flow/sdc/func_scan.sdc flow/sdc/shift.sdc $(VIEWS)/
	rm -f $(VIEWS)/*.model.sdc
	ls -l $(VIEWS)

$(FINAL)/6_final.v: $(FINAL)/6_final.odb

flush: $(FINAL)/6_final.v
	tests/scan/flush.sh $<

signoff-own: $(FINAL)/6_final.gds own-bad
	mkdir -p $(OWN)
	$(call MEASURE,vt_share,vt_share,$(FINAL)/6_final)
	$(call MEASURE,hold_buffers,hold_buffers,$(FINAL)/6_final)
	$(call MEASURE,utilization,utilization_place,$(RESULTS)/3_place)
	$(call MEASURE,utilization,utilization_final,$(FINAL)/6_final)
	for mode in func shift; do \
	  $(call MEASURE,clock_tree,clock_tree_$$mode,$(FINAL)/6_final) MEASURE_SDC=$(CURDIR)/flow/sdc/$$mode.sdc \
	    MEASURE_SPEF=$(abspath $(FINAL))/6_final.spef MEASURE_OUT=$(OWN)/clock_tree_$$mode.txt; \
	done
	tests/scan/flush.sh $(FINAL)/6_final.v

# each own measurement on a copy of a database with one defect: the measurement must print FAIL and exit non-zero
BAD_FROM ?= $(FINAL)/6_final.odb
BAD_KINDS ?= slvt unplaced crowded port
LOGS := $(abspath $(BUILD))/logs/asap7/$(DESIGN)/base

own-bad: $(BAD_FROM) tests/own/bad_input.tcl
	mkdir -p $(OWN)/bad
	for kind in $(BAD_KINDS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/own/bad_input.tcl RUN_LOG_NAME_STEM=bad_input_$$kind \
	    MEASURE_ODB=$(abspath $<) BAD_KIND=$$kind BAD_ODB=$(OWN)/bad/$$kind.odb; \
	  case $$kind in slvt) script=vt_share;; unplaced|crowded) script=utilization;; port) script=clock_tree;; esac; \
	  if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/measure/$$script.tcl RUN_LOG_NAME_STEM=bad_measure_$$kind \
	      MEASURE_ODB=$(OWN)/bad/$$kind.odb MEASURE_SDC=$(CURDIR)/flow/sdc/func.sdc MEASURE_OUT=$(OWN)/bad/$$kind.txt; then \
	    echo "FAIL: $$script passed the $$kind defect"; exit 1; \
	  fi; \
	  grep -q '^FAIL: ' $(LOGS)/bad_measure_$$kind.log || { echo "FAIL: $$script stopped on the $$kind defect without a FAIL line"; exit 1; }; \
	  echo "$$script rejects the $$kind defect: $$(grep -m1 '^FAIL: ' $(LOGS)/bad_measure_$$kind.log)"; \
	done

# the drop that signoff's ir check wrote, drawn over the die with the macro outlines
IR_DIR ?= build/signoff/$(DESIGN)/ir
IR_MAP ?= runs/ir_map.png
ir-map: $(FINAL)/6_final.odb flow/macros.tcl flow/voltage_map.py
	mkdir -p $(OWN)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/macros.tcl RUN_LOG_NAME_STEM=macros MEASURE_ODB=$(abspath $<) MACROS_OUT=$(OWN)/macros.tsv
	python3 flow/voltage_map.py --net VDD=0.7:$(IR_DIR)/VDD.voltage.csv --net VSS=0:$(IR_DIR)/VSS.voltage.csv \
	  --macros $(OWN)/macros.tsv --out $(IR_MAP)

# sign-off from the sources: the whole run (SIGNOFF_ARGS=--record renews runs/signoff.csv), then the power and drop
# checks on the shifted bump map
signoff: $(FINAL)/6_final.gds signoff-own
	status=0; signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -D variant=$(VARIANT) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=$$?; \
	  $(MAKE) --no-print-directory ir-map; exit $$status

signoff-shifted: $(FINAL)/6_final.gds
	status=0; signoff run signoff/$(DESIGN).toml --only power,ir -D bumps=shifted -D build=$(BUILD) -D variant=$(VARIANT) -j $(NUM_CORES) \
	  --out build/signoff/$(DESIGN).shifted || status=$$?; \
	  $(MAKE) --no-print-directory ir-map IR_DIR=build/signoff/$(DESIGN).shifted/ir IR_MAP=runs/ir_map_shifted.png; exit $$status

# the README's picture of the placed database; the GUI needs a display, so a virtual one is used without one
IMAGE_ODB ?= $(RESULTS)/3_place.odb
image: $(IMAGE_ODB) flow/image.tcl flow/image_view.tcl
	$(if $(DISPLAY),,xvfb-run -a) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=image \
	  IMAGE_ODB=$(abspath $(IMAGE_ODB)) IMAGE_PNG=$(CURDIR)/runs/layout.png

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
