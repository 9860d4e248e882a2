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
.PHONY: views eco signoff signoff-shifted signoff-own own-bad ir-map flush image xcheck bumps-slices ir-slices bump-currents ir-map-rails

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

# every stage from placement on keeps every spare where it was placed; a database that lost or moved one is set
# aside and the flow stops
CHECK_SPARES = $(call MEASURE,spares,spares_$(2),$(basename $(1))) || { mv $(1) $(1).lost_spares; exit 1; }

# placement, with the spare clusters placed after global placement
$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb flow/place.tcl flow/spares.tcl flow/spare_cells.tcl
	$(ORFS) do-3_3_place_gp
	$(call CHECK_SPARES,$@,3_3_place_gp)

place: $(RESULTS)/3_3_place_gp.odb

# scan chains, stitched by location ahead of the placement repair
$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb flow/scan_stitch.tcl flow/clock.mk
	$(ORFS) do-3_4_place_resized
	$(call CHECK_SPARES,$@,3_4_place_resized)

$(RESULTS)/3_4_scan.v: $(RESULTS)/3_4_place_resized.odb

$(RESULTS)/3_place.odb: $(RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	$(call CHECK_SPARES,$@,3_place)

scan: $(RESULTS)/3_place.odb

# clock tree and timing repair
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts.tcl flow/repair.tcl flow/scan_order.tcl flow/sdc/func.sdc
	$(ORFS) do-4_1_cts do-4_cts
	$(call CHECK_SPARES,$@,4_cts)

cts: $(RESULTS)/4_cts.odb

# routing
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/route.mk flow/route.tcl
	$(ORFS) do-5_1_grt
	$(call CHECK_SPARES,$@,5_1_grt)

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call CHECK_SPARES,$@,5_route)

grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

# final database, netlist and stream-out
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call CHECK_SPARES,$@,6_final)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

final: $(RESULTS)/6_final.odb

gds: $(RESULTS)/6_final.gds

# timing ECO on the routed database (flow/eco.tcl): SLVT swaps in place, then the final report and stream-out
ECO_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/eco
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco
ECO_SETUP_TARGET_PS := 10
ECO_HOLD_TARGET_PS := 10
# every register within 35 ps of the mean clock arrival, so the skew over every register stays within 70 ps and
# each port register within sign-off's 5% of the period (47 ps)
ECO_SKEW_TARGET_PS := 35

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb flow/eco.tcl flow/sdc/func_scan.sdc
	mkdir -p $(ECO_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco ECO_IN=$(abspath $<) \
	  ECO_SPEF=$(abspath $(RESULTS))/6_final.spef ECO_OUT=$(abspath $@) \
	  ECO_SETUP_TARGET_PS=$(ECO_SETUP_TARGET_PS) ECO_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) \
	  ECO_SKEW_TARGET_PS=$(ECO_SKEW_TARGET_PS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call CHECK_SPARES,$@,eco_6_1_fill)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_final.sdc do-6_report
	$(call CHECK_SPARES,$@,eco_6_final)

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
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_chains.tcl RUN_LOG_NAME_STEM=scan_chains \
	  CHAINS_ODB=$(abspath $(FINAL))/6_final.odb CHAINS_OUT=$(abspath $(VIEWS))/$(DESIGN).scan_chains.tsv
	cp $(FINAL)/6_final.spef $(VIEWS)/$(DESIGN).spef
	cp flow/sdc/func.sdc flow/sdc/func_scan.sdc flow/sdc/shift.sdc $(VIEWS)/
	rm -f $(VIEWS)/*.model.sdc
	ls -l $(VIEWS)

# own checks of the hand-off views, with no flow prerequisite so that they never start a rebuild
# views-check compares each timing model with flat timing of the netlist and its parasitics under the same
# constraints, and the abstract with the final database. views-bad runs the checks on copies of the views with one
# defect each (a slower arc, a moved pin, a covered reserved track), and each must name its defect in a FAIL line.
.PHONY: views-check views-bad
VIEWS_CHECK ?= $(OWN)/views
CHECK_VIEW = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_$(1).tcl RUN_LOG_NAME_STEM=$(2) \
	CHECK_ODB=$(abspath $(FINAL))/6_final.odb CHECK_VIEWS=$(abspath $(3)) CHECK_LEF=$(abspath $(3))/$(DESIGN).lef

views-check:
	status=0; \
	$(call CHECK_VIEW,lef,check_lef,$(VIEWS)) || status=1; \
	for corner in slow typical fast; do \
	  $(call CHECK_VIEW,liberty,check_liberty_$$corner,$(VIEWS)) CHECK_CORNER=$$corner \
	    CHECK_OUT=$(abspath $(VIEWS_CHECK))/$$corner || status=1; \
	done; \
	exit $$status

views-bad:
	mkdir -p $(VIEWS_CHECK)/bad
	for kind in arc pin track; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/own/bad_views.tcl RUN_LOG_NAME_STEM=bad_views_$$kind \
	    BAD_KIND=$$kind BAD_FROM=$(abspath $(VIEWS)) BAD_DIR=$(abspath $(VIEWS_CHECK))/bad/$$kind; \
	  case $$kind in \
	    arc) check=liberty; defect='res_valid setup';; \
	    pin) check=lef; defect='key_valid';; \
	    track) check=lef; defect='reserved M7 track';; \
	  esac; \
	  if $(call CHECK_VIEW,$$check,bad_check_$$kind,$(VIEWS_CHECK)/bad/$$kind) CHECK_CORNER=typical \
	      CHECK_OUT=$(abspath $(VIEWS_CHECK))/bad/$$kind/typical; then \
	    echo "FAIL: check_$$check passed the $$kind defect"; exit 1; \
	  fi; \
	  grep -q "^FAIL: .*$$defect" $(LOGS)/bad_check_$$kind.log || { echo "FAIL: check_$$check named no $$kind defect"; exit 1; }; \
	  echo "check_$$check rejects the $$kind defect: $$(grep -m1 "^FAIL: .*$$defect" $(LOGS)/bad_check_$$kind.log)"; \
	done

$(FINAL)/6_final.v: $(FINAL)/6_final.odb

# the chain flush runs on the netlist that is handed off
$(VIEWS)/$(DESIGN).v: $(FINAL)/6_final.v
	mkdir -p $(VIEWS)
	cp $< $@

# hold at the fast corner on the port paths, against the margin that flat timing at the top needs; no flow
# prerequisite, so that it never starts a rebuild
PORT_HOLD_LIMIT_PS := 15
.PHONY: port-hold
port-hold:
	mkdir -p $(OWN)
	status=0; \
	for mode in func shift; do \
	  sdc="$(CURDIR)/flow/sdc/$$mode.sdc"; \
	  if [ $$mode = func ]; then sdc="$$sdc $(CURDIR)/flow/sdc/func_scan.sdc"; fi; \
	  $(call MEASURE,port_hold,port_hold_$$mode,$(FINAL)/6_final) MEASURE_SDC="$$sdc" \
	    MEASURE_SPEF=$(abspath $(FINAL))/6_final.spef MEASURE_OUT=$(OWN)/port_hold_$$mode.txt \
	    PORT_HOLD_LIMIT_PS=$(PORT_HOLD_LIMIT_PS) || status=1; \
	done; \
	exit $$status

# clk_core tree by branch and the hold-buffer chains by the branches they join, on the final database; no flow
# prerequisite, so that it never starts a rebuild
.PHONY: clock-trace
clock-trace:
	mkdir -p $(OWN)
	$(call MEASURE,clock_trace,clock_trace,$(FINAL)/6_final) MEASURE_SDC=$(CURDIR)/flow/sdc/func.sdc \
	  MEASURE_SPEF=$(abspath $(FINAL))/6_final.spef MEASURE_OUT=$(OWN)/clock_trace.txt

# the worst paths of signoff's last whole run, for the run record
.PHONY: worst-paths
worst-paths:
	mkdir -p $(OWN)
	python3 flow/worst_paths.py --timing build/signoff/$(DESIGN)/timing > $(OWN)/worst_paths.txt
	grep '^==' $(OWN)/worst_paths.txt

flush: $(VIEWS)/$(DESIGN).v
	tests/scan/flush.sh $<

signoff-own: $(FINAL)/6_final.gds $(VIEWS)/$(DESIGN).v own-bad
	mkdir -p $(OWN)
	$(call MEASURE,vt_share,vt_share,$(FINAL)/6_final)
	$(call MEASURE,hold_buffers,hold_buffers,$(FINAL)/6_final)
	$(call MEASURE,utilization,utilization_place,$(RESULTS)/3_place)
	$(call MEASURE,utilization,utilization_final,$(FINAL)/6_final)
	$(call MEASURE,spares,spares_final,$(FINAL)/6_final) MEASURE_OUT=$(OWN)/spares.txt SPARE_AREA_LIMIT=$(SPARE_AREA_LIMIT) \
	  SPARE_LEAKAGE_LIBS="$(SPARE_LEAKAGE_LIBS)"
	for mode in func shift; do \
	  $(call MEASURE,clock_tree,clock_tree_$$mode,$(FINAL)/6_final) MEASURE_SDC=$(CURDIR)/flow/sdc/$$mode.sdc \
	    MEASURE_SPEF=$(abspath $(FINAL))/6_final.spef MEASURE_OUT=$(OWN)/clock_tree_$$mode.txt; \
	done
	tests/scan/flush.sh $(VIEWS)/$(DESIGN).v

# spares at most this share of the standard-cell area on the routed database; their leakage at the typical corner
SPARE_AREA_LIMIT := 2
SPARE_LEAKAGE_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LR]VT_TT_nldm_2*.lib*)

# each own measurement on a copy of a database with one defect: the measurement must print FAIL and exit non-zero
BAD_FROM ?= $(FINAL)/6_final.odb
BAD_KINDS ?= slvt unplaced crowded port hold cluster tie
LOGS := $(abspath $(BUILD))/logs/asap7/$(DESIGN)/base

own-bad: $(BAD_FROM) tests/own/bad_input.tcl
	mkdir -p $(OWN)/bad
	for kind in $(BAD_KINDS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/own/bad_input.tcl RUN_LOG_NAME_STEM=bad_input_$$kind \
	    MEASURE_ODB=$(abspath $<) BAD_KIND=$$kind BAD_ODB=$(OWN)/bad/$$kind.odb; \
	  case $$kind in slvt) script=vt_share;; unplaced|crowded) script=utilization;; port) script=clock_tree;; \
	    hold) script=port_hold;; cluster|tie) script=spares;; esac; \
	  if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/measure/$$script.tcl RUN_LOG_NAME_STEM=bad_measure_$$kind \
	      MEASURE_ODB=$(OWN)/bad/$$kind.odb MEASURE_SDC=$(CURDIR)/flow/sdc/func.sdc MEASURE_OUT=$(OWN)/bad/$$kind.txt \
	      PORT_HOLD_LIMIT_PS=$(PORT_HOLD_LIMIT_PS); then \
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
# checks of the hand-off views, whose models and abstract signoff's rebuilt check compares with the committed ones
signoff: $(FINAL)/6_final.gds signoff-own views
	status=0; $(MAKE) --no-print-directory views-check || status=$$?; $(MAKE) --no-print-directory views-bad || status=$$?; \
	  $(MAKE) --no-print-directory port-hold || status=$$?; $(MAKE) --no-print-directory clock-trace || status=$$?; \
	  signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -D variant=$(VARIANT) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=$$?; \
	  $(MAKE) --no-print-directory ir-map; exit $$status

# one picture per rail at 1.25 times the workload's power, red at the specification's 3% of 0.7 V
ir-map-rails: $(FINAL)/6_final.odb flow/macros.tcl flow/voltage_map.py
	mkdir -p $(OWN)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/macros.tcl RUN_LOG_NAME_STEM=macros MEASURE_ODB=$(abspath $<) MACROS_OUT=$(OWN)/macros.tsv
	python3 flow/voltage_map.py --net VDD=0.7:$(IR_DIR)/VDD.voltage.csv --macros $(OWN)/macros.tsv \
	  --scale 1.25 --full-scale 21 --out runs/ir_map_vdd.png
	python3 flow/voltage_map.py --net VSS=0:$(IR_DIR)/VSS.voltage.csv --macros $(OWN)/macros.tsv \
	  --scale 1.25 --full-scale 21 --out runs/ir_map_vss.png

signoff-shifted: $(FINAL)/6_final.gds
	status=0; signoff run signoff/$(DESIGN).toml --only power,ir -D bumps=shifted -D build=$(BUILD) -D variant=$(VARIANT) -j $(NUM_CORES) \
	  --out build/signoff/$(DESIGN).shifted || status=$$?; \
	  $(MAKE) --no-print-directory ir-map IR_DIR=build/signoff/$(DESIGN).shifted/ir IR_MAP=runs/ir_map_shifted.png; exit $$status

# klayout's Python module draws the picture
PYTHON_EXE ?= /opt/eda/bin/python3

# the README's floorplan picture of the placed database, with macros and cells coloured by unit
IMAGE_ODB ?= $(RESULTS)/3_place.odb
image: $(IMAGE_ODB) flow/unit_map.tcl flow/floorplan_picture.py flow/voltage_map.py
	mkdir -p $(OWN)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/unit_map.tcl RUN_LOG_NAME_STEM=unit_map \
	  IMAGE_ODB=$(abspath $(IMAGE_ODB)) UNIT_MAP=$(OWN)/unit_map.tsv
	$(PYTHON_EXE) flow/floorplan_picture.py --units $(OWN)/unit_map.tsv --out runs/layout.png

# checks on the placed database, the spare clusters among them
check-place: $(RESULTS)/3_3_place_gp.odb
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_$$mode \
	    CHECK_ODB=$(abspath $<) CHECK_SDC=$(CURDIR)/flow/sdc/$$mode.sdc; \
	done
	$(call MEASURE,spares,spares_check_place,$(basename $<))

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(abspath $<)

# power sources under the bump pads, at the nominal map and shifted by half a pitch
bumps: $(RESULTS)/2_floorplan.odb flow/bumps.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=bumps_nominal \
	  BUMP_ODB=$(abspath $<) BUMP_OFFSET=25 BUMP_FILE=$(CURDIR)/signoff/bumps_nominal.toml
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=bumps_shifted \
	  BUMP_ODB=$(abspath $<) BUMP_OFFSET=50 BUMP_FILE=$(CURDIR)/signoff/bumps_shifted.toml

# the maps that eight abutted slices see in the integration notes' example: the first column's x offset and the
# supply of its bump at y = 25 um
SLICE_MAPS := 25:VSS 45:VSS 45:VDD 15:VSS 15:VDD 35:VDD 5:VDD
bumps-slices: $(RESULTS)/2_floorplan.odb flow/bumps.tcl
	for map in $(SLICE_MAPS); do \
	  offset=$${map%:*}; net=$${map#*:}; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=bumps_x$${offset}_$$net BUMP_ODB=$(abspath $<) \
	    BUMP_OFFSET=25 BUMP_OFFSET_X=$$offset BUMP_FIRST_NET=$$net \
	    BUMP_FILE=$(CURDIR)/signoff/bumps_x$${offset}_$$(echo $$net | tr A-Z a-z).toml; \
	done

# the power and drop checks at each slice's map, on the final layout
ir-slices: $(FINAL)/6_final.gds
	for map in $(SLICE_MAPS); do \
	  name=x$${map%:*}_$$(echo $${map#*:} | tr A-Z a-z); \
	  signoff run signoff/$(DESIGN).toml --only power,ir -D bumps=$$name -D build=$(BUILD) -D variant=$(VARIANT) \
	    -j $(NUM_CORES) --out build/signoff/$(DESIGN).$$name | grep -E '^(PASS|FAIL|OPEN) +ir|fail drop|pass drop' || true; \
	  python3 -c "import json,sys; d=json.load(open(sys.argv[1])); print(sys.argv[2], *(i['name'] + ' ' + i['text'].split(' (')[0] for i in d['checks']['ir']['items']))" \
	    build/signoff/$(DESIGN).$$name/report.json $$name; \
	done

# each bump's current at 1.25 times the workload's power, from the drop run at a bump map
BUMP_MAP ?= nominal
bump-currents:
	for net in VDD VSS; do \
	  python3 flow/bump_currents.py --sources signoff/bumps_$(BUMP_MAP).toml --net $$net \
	    --currents $(IR_DIR)/$$net.current.csv; \
	done

early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/$(DESIGN).toml --early $<

ci: test place check-place early check-floorplan

clean:
	rm -rf $(BUILD)
