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

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. It frees the scan
# flops and clock gates and bars DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(BUILD)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/adrift_ce/base
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
COMMON := flow/load.tcl constraints/adrift_ce.sdc

.PHONY: synth floorplan pdn scan place ci signoff-early check-floorplan clean-flow

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb

$(BUILD)/1_synth.v: $(RTL) design.json flow/config.mk constraints/adrift_ce.sdc
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/adrift_ce/base/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(COMMON)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(COMMON)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log

$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb flow/scan.tcl $(COMMON)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/logs/4_scan.log

$(BUILD)/5_place.odb: $(BUILD)/4_scan.odb flow/place.tcl flow/stitch.tcl flow/report.tcl $(COMMON)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/5_place.log
	$(PYTHON_EXE) flow/picture.py $(BUILD)/5_place.def $(BUILD)/reports/5_place.png

signoff-early: $(BUILD)/5_place.odb
	signoff run signoff/adrift_ce.toml --early $(BUILD)/5_place.odb --out $(BUILD)/../signoff-early

check-floorplan: $(BUILD)/5_place.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

ci:
	signoff run signoff/adrift_ce.toml --only lock,design,bench,mutants -j 8 --out build/ci/function
	python3 model/check_model.py
	$(MAKE) --no-print-directory place BUILD=build/ci/flow THREADS=8 PLACE_TIMING=0
	signoff run signoff/adrift_ce.toml --early build/ci/flow/5_place.odb --out build/ci/early
	$(MAKE) --no-print-directory check-floorplan BUILD=build/ci/flow THREADS=8

clean-flow:
	rm -rf $(BUILD)
