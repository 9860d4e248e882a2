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
.PHONY: views eco signoff signoff-own own-bad ir-map flush image xcheck bump-currents ir-map-rails
.PHONY: ir-maps ir-bad release-bars bars-bad check-place-bad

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

# timing ECO on the routed database: swaps, wire repair and a second detailed route (flow/eco.tcl), the swaps after
# that route (flow/eco_apply.tcl), then the final report and stream-out
ECO_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/eco
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco
ECO_SETUP_TARGET_PS := 10
ECO_HOLD_TARGET_PS := 10
# every register within 35 ps of the mean clock arrival, so the skew over every register stays within 70 ps and
# each port register within sign-off's 5% of the period (47 ps)
ECO_SKEW_TARGET_PS := 35

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb flow/eco.tcl flow/eco_apply.tcl flow/sdc/func_scan.sdc
	mkdir -p $(ECO_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco ECO_IN=$(abspath $<) \
	  ECO_SPEF=$(abspath $(RESULTS))/6_final.spef ECO_OUT=$(abspath $(ECO_RESULTS))/6_1_eco.odb \
	  ECO_SWAPS=$(abspath $(ECO_RESULTS))/swaps.txt \
	  ECO_SETUP_TARGET_PS=$(ECO_SETUP_TARGET_PS) ECO_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) \
	  ECO_SKEW_TARGET_PS=$(ECO_SKEW_TARGET_PS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply \
	  ECO_IN=$(abspath $(ECO_RESULTS))/6_1_eco.odb ECO_SWAPS=$(abspath $(ECO_RESULTS))/swaps.txt ECO_OUT=$(abspath $@)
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
	$(call MEASURE,vt_share,vt_share,$(FINAL)/6_final) CELL_LIMIT=$(CELL_LIMIT)
	$(call MEASURE,hold_buffers,hold_buffers,$(FINAL)/6_final) HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT)
	$(call MEASURE,utilization,utilization_place,$(RESULTS)/3_place) UTILIZATION_LIMIT=$(PLACED_UTILIZATION_LIMIT)
	$(call MEASURE,utilization,utilization_final,$(FINAL)/6_final) UTILIZATION_LIMIT=$(ROUTED_UTILIZATION_LIMIT)
	$(call MEASURE,spares,spares_final,$(FINAL)/6_final) MEASURE_OUT=$(OWN)/spares.txt SPARE_AREA_LIMIT=$(SPARE_AREA_LIMIT) \
	  SPARE_LEAKAGE_LIBS="$(SPARE_LEAKAGE_LIBS)"
	for mode in func shift; do \
	  $(call MEASURE,clock_tree,clock_tree_$$mode,$(FINAL)/6_final) MEASURE_SDC=$(CURDIR)/flow/sdc/$$mode.sdc \
	    MEASURE_SPEF=$(abspath $(FINAL))/6_final.spef MEASURE_OUT=$(OWN)/clock_tree_$$mode.txt SKEW_LIMIT_PS=$(SKEW_LIMIT_PS); \
	done
	tests/scan/flush.sh $(VIEWS)/$(DESIGN).v

# release bars that the own measurements hold: standard cells below release 1.0's 48,971, clk_core's skew over
# every register at SS, hold buffers and utilization after routing; the placed ceiling is the plan's 53% and the
# 10 points that hold buffers, the tree and repair may add
CELL_LIMIT := 48970
SKEW_LIMIT_PS := 70
HOLD_BUFFER_LIMIT := 4200
PLACED_UTILIZATION_LIMIT := 63
ROUTED_UTILIZATION_LIMIT := 57.2

# spares at most this share of the standard-cell area on the routed database; their leakage at the typical corner
SPARE_AREA_LIMIT := 2
SPARE_LEAKAGE_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LR]VT_TT_nldm_2*.lib*)

# each own measurement on a copy of a database with one defect, or on the database itself with a release bar set
# below its figure (the kinds named after a bar): the measurement must print the named FAIL line and exit non-zero.
# gated reads the shift constraints with the case on the scan_en port, which stops the clock at every gate.
BAD_FROM ?= $(FINAL)/6_final.odb
BAD_KINDS ?= slvt unplaced crowded port hold cluster tie gated cells skew buffers routed
LOGS := $(abspath $(BUILD))/logs/asap7/$(DESIGN)/base
BAD_SDC = $(OWN)/bad/shift_port_case.sdc

own-bad: $(BAD_FROM) tests/own/bad_input.tcl
	mkdir -p $(OWN)/bad
	{ cat flow/sdc/shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(BAD_SDC)
	for kind in $(BAD_KINDS); do \
	  odb=$(abspath $<); sdc=$(CURDIR)/flow/sdc/func.sdc; \
	  limits="CELL_LIMIT=$(CELL_LIMIT) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT)"; \
	  limits="$$limits UTILIZATION_LIMIT=$(ROUTED_UTILIZATION_LIMIT) PORT_HOLD_LIMIT_PS=$(PORT_HOLD_LIMIT_PS)"; \
	  case $$kind in \
	    slvt) script=vt_share; defect='SLVT share';; \
	    unplaced) script=utilization; defect='not placed';; \
	    crowded) script=utilization; defect='utilization';; \
	    port) script=clock_tree; defect='on the clock port';; \
	    hold) script=port_hold; defect='hold';; \
	    cluster|tie) script=spares; defect='';; \
	    gated) script=clock_tree; defect='have no clock in shift_port_case mode'; sdc=$(BAD_SDC);; \
	    cells) script=vt_share; defect='standard cells, over'; limits="$$limits CELL_LIMIT=1000";; \
	    skew) script=clock_tree; defect='skew over every register'; limits="$$limits SKEW_LIMIT_PS=10";; \
	    buffers) script=hold_buffers; defect='hold buffers, over'; limits="$$limits HOLD_BUFFER_LIMIT=100";; \
	    routed) script=utilization; defect='utilization'; limits="$$limits UTILIZATION_LIMIT=40";; \
	  esac; \
	  case $$kind in \
	    gated|cells|skew|buffers|routed) ;; \
	    *) $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/own/bad_input.tcl RUN_LOG_NAME_STEM=bad_input_$$kind \
	         MEASURE_ODB=$(abspath $<) BAD_KIND=$$kind BAD_ODB=$(OWN)/bad/$$kind.odb; \
	       odb=$(OWN)/bad/$$kind.odb;; \
	  esac; \
	  if env $$limits $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/measure/$$script.tcl RUN_LOG_NAME_STEM=bad_measure_$$kind \
	      MEASURE_ODB=$$odb MEASURE_SDC=$$sdc MEASURE_OUT=$(OWN)/bad/$$kind.txt; then \
	    echo "FAIL: $$script passed the $$kind defect"; exit 1; \
	  fi; \
	  grep -q "^FAIL: .*$$defect" $(LOGS)/bad_measure_$$kind.log || \
	    { echo "FAIL: $$script stopped on the $$kind defect without its FAIL line"; exit 1; }; \
	  echo "$$script rejects the $$kind defect: $$(grep -m1 "^FAIL: .*$$defect" $(LOGS)/bad_measure_$$kind.log)"; \
	done

# the drop that signoff's ir check wrote, drawn over the die with the macro outlines
IR_DIR ?= build/signoff/$(DESIGN)/ir
IR_MAP ?= runs/ir_map.png
ir-map: $(FINAL)/6_final.odb flow/macros.tcl flow/voltage_map.py
	mkdir -p $(OWN)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/macros.tcl RUN_LOG_NAME_STEM=macros MEASURE_ODB=$(abspath $<) MACROS_OUT=$(OWN)/macros.tsv
	python3 flow/voltage_map.py --net VDD=0.7:$(IR_DIR)/VDD.voltage.csv --net VSS=0:$(IR_DIR)/VSS.voltage.csv \
	  --macros $(OWN)/macros.tsv --out $(IR_MAP)

# sign-off from the sources: the own measurements, the hand-off views and their checks, the whole run at the
# nominal bump map (SIGNOFF_ARGS=--record renews runs/signoff.csv), the release bars on its figures and the drop at
# every other map; each part keeps its exit status
signoff: $(FINAL)/6_final.gds signoff-own views
	status=0; \
	for target in views-check views-bad port-hold clock-trace; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -D variant=$(VARIANT) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory release-bars || status=1; \
	$(MAKE) --no-print-directory ir-maps || status=1; \
	$(MAKE) --no-print-directory ir-map; \
	$(MAKE) --no-print-directory ir-map IR_DIR=build/signoff/$(DESIGN).shifted/ir IR_MAP=runs/ir_map_shifted.png; \
	exit $$status

# release bars on the whole run's figures: setup at SS in the functional mode and power on the power-virus workload
SETUP_BAR_PS := 10
POWER_BAR_MW := 71.7
RELEASE_BARS = python3 flow/release_bars.py --setup-ps $(SETUP_BAR_PS) --power-mw $(POWER_BAR_MW)
release-bars:
	$(RELEASE_BARS) --report build/signoff/$(DESIGN)/report.json

# the release bars on a copy of the whole run's report with setup 5 ps and power 0.1 mW past their bars
bars-bad:
	mkdir -p $(OWN)/bad
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); figures = report['figures']; \
	  figures['setup_slack_func_SS_ns'] = ($(SETUP_BAR_PS) - 5) / 1000; figures['power_mw'] = $(POWER_BAR_MW) + 0.1; \
	  json.dump(report, open(sys.argv[2], 'w'))" build/signoff/$(DESIGN)/report.json $(OWN)/bad/report.json
	if $(RELEASE_BARS) --report $(OWN)/bad/report.json > $(OWN)/bad/release_bars.txt; then \
	  echo "FAIL: the release bars passed setup and power past their bars"; exit 1; \
	fi
	grep -q '^FAIL: setup' $(OWN)/bad/release_bars.txt && grep -q '^FAIL: power' $(OWN)/bad/release_bars.txt || \
	  { echo "FAIL: the release bars did not name both"; exit 1; }
	grep '^FAIL: ' $(OWN)/bad/release_bars.txt

# one picture per rail at 1.25 times the workload's power, red at the specification's 3% of 0.7 V
ir-map-rails: $(FINAL)/6_final.odb flow/macros.tcl flow/voltage_map.py
	mkdir -p $(OWN)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/macros.tcl RUN_LOG_NAME_STEM=macros MEASURE_ODB=$(abspath $<) MACROS_OUT=$(OWN)/macros.tsv
	python3 flow/voltage_map.py --net VDD=0.7:$(IR_DIR)/VDD.voltage.csv --macros $(OWN)/macros.tsv \
	  --scale 1.25 --full-scale 21 --out runs/ir_map_vdd.png
	python3 flow/voltage_map.py --net VSS=0:$(IR_DIR)/VSS.voltage.csv --macros $(OWN)/macros.tsv \
	  --scale 1.25 --full-scale 21 --out runs/ir_map_vss.png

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

# the placement check on the shift constraints with the case on the scan_en port, which stops the clock at every
# gate: it must fail on the registers behind them
check-place-bad: $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(OWN)/bad
	{ cat flow/sdc/shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(BAD_SDC)
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=bad_check_place \
	    CHECK_ODB=$(abspath $<) CHECK_SDC=$(BAD_SDC); then \
	  echo "FAIL: check_place passed the shift constraints with the case on the scan_en port"; exit 1; \
	fi
	grep -q '^FAIL: .*register clock pins have no clock' $(LOGS)/bad_check_place.log || \
	  { echo "FAIL: check_place named no unclocked register"; exit 1; }
	echo "check_place rejects the case on the scan_en port: $$(grep -m1 -o '^FAIL: .*have no clock' $(LOGS)/bad_check_place.log)"

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(abspath $<)

# power sources under the bump pads: the nominal map, the map shifted by half a pitch in x and y, and the maps that
# slices 1 to 7 of a row of eight abutted slices see when slice 0 sees the nominal one
SLICES := 1 2 3 4 5 6 7
bumps: $(RESULTS)/2_floorplan.odb flow/bumps.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=bumps_nominal \
	  BUMP_ODB=$(abspath $<) BUMP_OFFSET=25 BUMP_FILE=$(CURDIR)/signoff/bumps_nominal.toml
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=bumps_shifted \
	  BUMP_ODB=$(abspath $<) BUMP_OFFSET=50 BUMP_FILE=$(CURDIR)/signoff/bumps_shifted.toml
	for slice in $(SLICES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=bumps_slice$$slice BUMP_ODB=$(abspath $<) \
	    BUMP_OFFSET=25 BUMP_SLICE=$$slice BUMP_FILE=$(CURDIR)/signoff/bumps_slice$$slice.toml; \
	done

# the power and drop checks at every map but the nominal one, which the whole run checks, on the final layout.
# Each map's run writes its verdict beside its log, IR_JOBS run side by side on IR_THREADS threads each, and the
# target fails when any map fails or leaves no verdict.
IR_MAPS ?= shifted $(addprefix slice,$(SLICES))
IR_OUT ?= build/signoff
IR_JOBS := 2
IR_THREADS := 4
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
IR_RUNS = $(addprefix ir-run-,$(IR_MAPS))
.PHONY: $(IR_RUNS)

ir-maps:
	$(MAKE) --no-print-directory -j $(IR_JOBS) $(IR_RUNS)
	status=0; \
	for map in $(IR_MAPS); do \
	  out=$(IR_OUT)/$(DESIGN).$$map; \
	  cat $$out.verdict; \
	  grep -q '^pass: ' $$out.verdict || status=1; \
	  sed -n -E 's/^ *(pass|fail|FAIL|PASS) +(drop|ir).*/  &/p' $$out.log; \
	done; \
	exit $$status

$(IR_RUNS): ir-run-%: $(FINAL)/6_final.gds
	mkdir -p $(IR_OUT)
	out=$(IR_OUT)/$(DESIGN).$*; rm -f $$out.verdict; \
	if signoff run $(SIGNOFF_CONFIG) --only power,ir -D bumps=$* -D build=$(BUILD) -D variant=$(VARIANT) \
	    -j $(IR_THREADS) --out $$out > $$out.log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	echo "$$verdict: drop at the $* map, $$(tail -n 1 $$out.log)" > $$out.verdict

# the drop gate on a scratch configuration whose limits copy holds a drop limit below every map's drop: the run at
# each map named here must fail
IR_BAD_MAPS := nominal shifted slice1
IR_BAD = $(OWN)/bad/ir
ir-bad: $(FINAL)/6_final.gds
	mkdir -p $(IR_BAD)
	sed 's/^ir_drop_pct = .*/ir_drop_pct = 1.0/' signoff/$(DESIGN).limits.toml > $(IR_BAD)/$(DESIGN).limits.toml
	sed 's|"signoff/$(DESIGN).limits.toml"|"$(IR_BAD)/$(DESIGN).limits.toml"|' signoff/$(DESIGN).toml > $(IR_BAD)/$(DESIGN).toml
	grep -q '$(IR_BAD)/$(DESIGN).limits.toml' $(IR_BAD)/$(DESIGN).toml
	if $(MAKE) --no-print-directory ir-maps SIGNOFF_CONFIG=$(IR_BAD)/$(DESIGN).toml IR_MAPS="$(IR_BAD_MAPS)" \
	    IR_OUT=$(IR_BAD) > $(IR_BAD)/ir-maps.log 2>&1; then \
	  echo "FAIL: the drop gate passed a drop limit of 1.0%"; exit 1; \
	fi
	for map in $(IR_BAD_MAPS); do \
	  grep -q "^FAIL: drop at the $$map map" $(IR_BAD)/ir-maps.log || { echo "FAIL: the $$map map passed a limit of 1.0%"; exit 1; }; \
	  echo "the drop gate rejects a limit of 1.0% at the $$map map: $$(grep -m1 "^FAIL: drop at the $$map map" $(IR_BAD)/ir-maps.log)"; \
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

ci: test place check-place check-place-bad early check-floorplan

clean:
	rm -rf $(BUILD)
