SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD ?= build/flow
THREADS ?= 4
export BUILD_DIR := $(BUILD)
export PLACE_TIMING ?= 1
PYTHON_EXE ?= python3

# The platform overwrites DONT_USE_CELLS, so the list (flow/dont_use.txt, which the resizer reads
# too) goes on the command line.
DONT_USE := $(shell grep -v '^\#' flow/dont_use.txt)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(BUILD)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/adrift_ce/base
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
COMMON := flow/load.tcl flow/dont_use.txt constraints/adrift_ce.sdc

.PHONY: synth floorplan pdn scan place tree cts grt groute route eco eco-route gds views check-views ci signoff signoff-early grt-usage check-floorplan lint clean-flow FORCE

# A stage depends on a stamp that holds the checksums of its own inputs. The stamp is rewritten
# only when they change, so a fresh checkout over a kept build folder rebuilds nothing.
define stamp
$(BUILD)/stamps/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL) design.json flow/config.mk flow/dont_use.txt constraints/adrift_ce.sdc))
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(COMMON)))
$(eval $(call stamp,pdn,flow/pdn.tcl $(COMMON)))
$(eval $(call stamp,scan,flow/scan.tcl $(COMMON)))
$(eval $(call stamp,place,flow/place.tcl flow/rf_place.tcl flow/stitch.tcl flow/report.tcl $(COMMON)))
$(eval $(call stamp,tree,flow/cts.tcl flow/clock_balance.tcl flow/clock_report.tcl flow/report.tcl $(COMMON)))
$(eval $(call stamp,cts,flow/cts_repair.tcl flow/clock_report.tcl flow/report.tcl $(COMMON)))
$(eval $(call stamp,grt,flow/grt.tcl flow/grt_layers.tcl flow/clock_report.tcl flow/report.tcl $(COMMON)))
$(eval $(call stamp,groute,flow/groute.tcl flow/grt_layers.tcl flow/clock_report.tcl flow/report.tcl $(COMMON)))
$(eval $(call stamp,route,flow/route.tcl flow/route_violations.tcl $(COMMON)))
$(eval $(call stamp,eco,flow/eco.tcl flow/vt_swap.tcl flow/clock_split.tcl flow/grt_layers.tcl flow/report.tcl $(COMMON)))
$(eval $(call stamp,eco_route,flow/eco_route.tcl flow/route_violations.tcl flow/clock_report.tcl flow/report.tcl $(COMMON)))
$(eval $(call stamp,eco_vt,flow/eco_vt.tcl flow/final_report.tcl flow/clock_report.tcl flow/report.tcl flow/picture.py $(COMMON)))
$(eval $(call stamp,views,flow/views.tcl flow/views_liberty.tcl constraints/func.sdc constraints/shift.sdc $(COMMON)))

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb
tree: $(BUILD)/6_tree.odb
cts: $(BUILD)/6_cts.odb
grt: $(BUILD)/7_grt.odb
groute: $(BUILD)/7_groute.odb
route: $(BUILD)/8_route.odb
eco-route: $(BUILD)/9_eco_route.odb
eco: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/views/adrift_ce.lef

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sha
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/adrift_ce/base/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/stamps/floorplan.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(BUILD)/stamps/pdn.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log

$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb $(BUILD)/stamps/scan.sha
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/logs/4_scan.log

$(BUILD)/5_place.odb: $(BUILD)/4_scan.odb $(BUILD)/stamps/place.sha
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/5_place.log
	$(PYTHON_EXE) flow/picture.py $(BUILD)/5_place.def $(BUILD)/reports/5_place.png

$(BUILD)/6_tree.odb: $(BUILD)/5_place.odb $(BUILD)/stamps/tree.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/6_tree.log

$(BUILD)/6_cts.odb: $(BUILD)/6_tree.odb $(BUILD)/stamps/cts.sha
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BUILD)/logs/6_cts.log

$(BUILD)/7_grt.odb: $(BUILD)/6_cts.odb $(BUILD)/stamps/grt.sha
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(BUILD)/logs/7_grt.log

# The repaired placement is routed again from the start, in a session of its own.
$(BUILD)/7_groute.odb: $(BUILD)/7_grt.odb $(BUILD)/stamps/groute.sha
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(BUILD)/logs/7_groute.log

$(BUILD)/8_route.odb: $(BUILD)/7_groute.odb $(BUILD)/stamps/route.sha
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/8_route.log

# Timing ECO on the routed database, then, in a session of its own, the route of every net, fill
# and the extraction; then the closing ECO by threshold voltage, which moves no wire, and the
# final database, netlist and parasitics, reported in a session of their own.
$(BUILD)/9_eco.odb: $(BUILD)/8_route.odb $(BUILD)/stamps/eco.sha
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/9_eco.log

$(BUILD)/9_eco_route.odb: $(BUILD)/9_eco.odb $(BUILD)/stamps/eco_route.sha
	$(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(BUILD)/logs/9_eco_route.log

$(BUILD)/final.odb: $(BUILD)/9_eco_route.odb $(BUILD)/stamps/eco_vt.sha
	$(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(BUILD)/logs/10_eco_vt.log
	$(OPENROAD) flow/final_report.tcl 2>&1 | tee $(BUILD)/logs/10_final_report.log
	$(PYTHON_EXE) flow/picture.py $(BUILD)/final.def $(BUILD)/reports/final.png

# The GDS is streamed by the stock flow's merge step, from the DEF in its results folder so that
# the vias are found. Both cell flavours are named so that the SLVT cells get their layouts.
$(BUILD)/final.gds: $(BUILD)/final.odb
	mkdir -p $(ORFS_RESULTS) $(BUILD)/orfs/logs/asap7/adrift_ce/base
	cp $(BUILD)/final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS) ASAP7_USE_VT='LVT SLVT' do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# Views for chip integration, from the final database. The LEF and the two Liberty files are
# committed in views/ too, and sign-off holds them equal to these.
$(BUILD)/views/adrift_ce.lef: $(BUILD)/final.gds $(BUILD)/stamps/views.sha
	mkdir -p $(BUILD)/views $(BUILD)/logs
	VIEWS_CORNER=ss $(OPENROAD) flow/views_liberty.tcl 2>&1 | tee $(BUILD)/logs/views_ss.log
	VIEWS_CORNER=ff $(OPENROAD) flow/views_liberty.tcl 2>&1 | tee $(BUILD)/logs/views_ff.log
	cp $(BUILD)/final.gds $(BUILD)/views/adrift_ce.gds
	cp $(BUILD)/final.spef $(BUILD)/views/adrift_ce.spef
	cp constraints/func.sdc constraints/adrift_ce.sdc constraints/shift.sdc $(BUILD)/views/
	$(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views.log

check-views: $(BUILD)/views/adrift_ce.lef
	$(PYTHON_EXE) flow/check_views.py --build $(BUILD) --threads $(THREADS) 2>&1 | tee $(BUILD)/logs/check_views.log

# The whole sign-off: every stage to GDS in build/flow, the views, the sign-off command and the own checks.
signoff:
	$(MAKE) --no-print-directory gds BUILD=build/flow THREADS=8
	$(MAKE) --no-print-directory views BUILD=build/flow THREADS=8
	bash flow/signoff.sh $(SIGNOFF_ARGS)

signoff-early: $(BUILD)/5_place.odb
	signoff run signoff/adrift_ce.toml --early $(BUILD)/5_place.odb --out $(BUILD)/../signoff-early

# Global route usage against capacity in 10 um bins, to judge a placement before detailed routing.
grt-usage: $(BUILD)/7_grt.odb
	DATABASE=$(BUILD)/7_grt_first.odb OUT=$(BUILD)/reports/7_grt_usage.txt $(OPENROAD) flow/grt_usage.tcl
	$(PYTHON_EXE) flow/usage_map.py $(BUILD)/reports/7_grt_usage.txt $(BUILD)/reports/7_grt_usage_map

check-floorplan: $(BUILD)/5_place.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# Verilator's -Wall lint of the RTL (tests/lint/waivers.vlt names the warnings kept), after its self-test.
lint:
	python3 tests/lint/lint.py --self-test
	python3 tests/lint/lint.py

ci:
	$(MAKE) --no-print-directory lint
	signoff run signoff/adrift_ce.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/function
	python3 model/check_model.py
	$(MAKE) --no-print-directory place BUILD=build/ci/flow THREADS=8 PLACE_TIMING=0
	signoff run signoff/adrift_ce.toml --early build/ci/flow/5_place.odb --out build/ci/early
	$(MAKE) --no-print-directory check-floorplan BUILD=build/ci/flow THREADS=8

clean-flow:
	rm -rf $(BUILD)
