# Implementation flow of cdm

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 8
ROUTE_THREADS ?= 12

BUILD ?= build/cdm
export CDM_BUILD := $(BUILD)
LOGS := $(BUILD)/logs
export FLOW_HOME

# The file list comes from design.json when it exists. The SRAM models under
# rtl/models are for simulation, and synthesis takes the Liberty views instead.
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := rtl/cdm_pkg.sv $(filter-out rtl/cdm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
export RTL_FILES

SETTINGS := flow/settings.tcl flow/helpers.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)
RUN_OPENROAD = $(OPENROAD) -exit -no_splash -threads $(THREADS)

# Each stage appends its wall time and peak memory to logs/usage.txt.
USAGE = /usr/bin/time -a -o $(LOGS)/usage.txt -f '$(notdir $@) %e s %M kB'
export USAGE_FILE = $(LOGS)/usage.txt

.PHONY: synth floorplan pdn place scan cts groute droute eco finish signoff ci-flow ci picture test clean

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb $(LOGS)/check_floorplan.ok
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
scan: $(BUILD)/5_scan.odb $(LOGS)/check_scan.ok
cts: $(BUILD)/6_1_cts.odb
groute: $(BUILD)/6_2_grt.odb
droute: $(BUILD)/6_3_route.odb
eco: $(BUILD)/6_4_eco.odb
finish: $(BUILD)/6_final.gds

$(LOGS):
	mkdir -p $@

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates, so a
# build folder brought back under a fresh checkout is reused. Each stamp holds
# the checksums of its stage's inputs and is rewritten only when they differ.
STAMPS := $(BUILD)/stamps
STAMP = scripts/stamp.sh $@ $(filter-out FORCE,$^)
.PHONY: FORCE
FORCE:

SYNTH_INPUTS := flow/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl $(SETTINGS) $(BUILD)/1_synth.v
CHECK_FLOORPLAN_INPUTS := scripts/check_floorplan.tcl $(SETTINGS) $(BUILD)/2_floorplan.odb
PDN_INPUTS := flow/pdn.tcl $(SETTINGS) $(BUILD)/2_floorplan.odb $(LOGS)/check_floorplan.ok
GLOBAL_INPUTS := flow/place.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/3_pdn.odb
PLACE_INPUTS := flow/place.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/4_1_global.odb
SCAN_INPUTS := flow/scan.tcl flow/netlist.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/4_place.odb
CHECK_SCAN_INPUTS := scripts/check_floorplan.tcl flow/netlist.tcl $(SETTINGS) $(BUILD)/5_scan.odb
ROUTE_SETTINGS := $(SETTINGS) flow/settings_route.tcl
CTS_INPUTS := flow/cts.tcl flow/clock_leaves.tcl flow/clock_balance.tcl flow/scan_order.tcl flow/netlist.tcl $(ROUTE_SETTINGS) $(CONSTRAINTS) $(BUILD)/5_scan.odb $(LOGS)/check_scan.ok
GROUTE_INPUTS := flow/route.tcl $(ROUTE_SETTINGS) $(CONSTRAINTS) $(BUILD)/6_1_cts.odb
DROUTE_INPUTS := flow/detail.tcl $(ROUTE_SETTINGS) $(BUILD)/6_2_grt.odb
ECO_INPUTS := flow/eco.sh flow/eco.tcl flow/extract.tcl flow/eco_route.tcl flow/clock_leaves.tcl flow/netlist.tcl $(ROUTE_SETTINGS) $(CONSTRAINTS) $(BUILD)/6_3_route.odb
FINISH_INPUTS := flow/finish.tcl $(ROUTE_SETTINGS) $(BUILD)/6_4_eco.odb

$(STAMPS)/synth: $(SYNTH_INPUTS) FORCE ; @$(STAMP)
$(STAMPS)/floorplan: $(FLOORPLAN_INPUTS) FORCE ; @$(STAMP)
$(STAMPS)/check_floorplan: $(CHECK_FLOORPLAN_INPUTS) FORCE ; @$(STAMP)
$(STAMPS)/pdn: $(PDN_INPUTS) FORCE ; @$(STAMP)
$(STAMPS)/global: $(GLOBAL_INPUTS) FORCE ; @$(STAMP)
$(STAMPS)/place: $(PLACE_INPUTS) FORCE ; @$(STAMP)
$(STAMPS)/scan: $(SCAN_INPUTS) FORCE ; @$(STAMP)
$(STAMPS)/check_scan: $(CHECK_SCAN_INPUTS) FORCE ; @$(STAMP)
$(STAMPS)/cts: $(CTS_INPUTS) FORCE ; @$(STAMP)
$(STAMPS)/groute: $(GROUTE_INPUTS) FORCE ; @$(STAMP)
$(STAMPS)/droute: $(DROUTE_INPUTS) FORCE ; @$(STAMP)
$(STAMPS)/eco: $(ECO_INPUTS) FORCE ; @$(STAMP)
$(STAMPS)/finish: $(FINISH_INPUTS) FORCE ; @$(STAMP)

# stages
$(BUILD)/1_synth.v: $(STAMPS)/synth | $(LOGS)
	$(USAGE) $(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	cat $(BUILD)/reports/synth_flavours.txt

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(USAGE) $(RUN_OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; exit 1)

$(LOGS)/check_floorplan.ok: $(STAMPS)/check_floorplan
	CHECK_SETTINGS=flow/settings.tcl CHECK_ODB=$(BUILD)/2_floorplan.odb CHECK_LEVEL=floorplan $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
	  || (tail -30 $(LOGS)/check_floorplan.log; exit 1)
	touch $@

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(USAGE) $(RUN_OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || (tail -20 $(LOGS)/pdn.log; exit 1)

$(BUILD)/4_1_global.odb: $(STAMPS)/global
	CDM_PLACE_PART=global $(USAGE) $(RUN_OPENROAD) flow/place.tcl > $(LOGS)/global_place.log 2>&1 || (tail -20 $(LOGS)/global_place.log; exit 1)

$(BUILD)/4_place.odb: $(STAMPS)/place
	CDM_PLACE_PART=detail $(USAGE) $(RUN_OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; exit 1)

$(BUILD)/5_scan.odb: $(STAMPS)/scan
	$(USAGE) $(RUN_OPENROAD) flow/scan.tcl > $(LOGS)/scan.log 2>&1 || (tail -20 $(LOGS)/scan.log; exit 1)

$(LOGS)/check_scan.ok: $(STAMPS)/check_scan
	CHECK_SETTINGS=flow/settings.tcl CHECK_ODB=$(BUILD)/5_scan.odb CHECK_LEVEL=scan $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_scan.log 2>&1 \
	  || (tail -30 $(LOGS)/check_scan.log; exit 1)
	touch $@

$(BUILD)/6_1_cts.odb: $(STAMPS)/cts
	$(USAGE) $(RUN_OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; exit 1)

$(BUILD)/6_2_grt.odb: $(STAMPS)/groute
	$(USAGE) $(RUN_OPENROAD) flow/route.tcl > $(LOGS)/route.log 2>&1 || (tail -20 $(LOGS)/route.log; exit 1)

# The detailed router runs on its own thread count, which fixes its result and
# bounds its memory (see the floorplan notes, section Power grid).
$(BUILD)/6_3_route.odb: $(STAMPS)/droute
	$(USAGE) $(OPENROAD) -exit -no_splash -threads $(ROUTE_THREADS) flow/detail.tcl > $(LOGS)/detail.log 2>&1 || (tail -20 $(LOGS)/detail.log; exit 1)

# Each ECO pass extracts, repairs and routes in sessions of their own
# (flow/eco.sh), so that the router's session holds no timing data.
$(BUILD)/6_4_eco.odb: $(STAMPS)/eco
	CDM_BUILD=$(BUILD) OPENROAD=$(OPENROAD) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) flow/eco.sh > $(LOGS)/eco.log 2>&1 || (tail -20 $(LOGS)/eco.log; exit 1)

$(BUILD)/6_final.gds: $(STAMPS)/finish
	$(USAGE) $(RUN_OPENROAD) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || (tail -20 $(LOGS)/finish.log; exit 1)

# Sign-off runs the signoff tool over the whole build and the project's own
# checks. The tool's configuration names build/cdm, so this target serves only
# the default build folder.
signoff: $(BUILD)/6_final.gds
	CDM_BUILD=$(BUILD) scripts/signoff.sh

# CI's flow runs through the scan stage, with the floorplan check at the
# floorplan, global and scan levels.
ci-flow: $(LOGS)/check_floorplan.ok $(LOGS)/check_global.ok $(LOGS)/check_scan.ok

$(STAMPS)/check_global: scripts/check_floorplan.tcl $(SETTINGS) $(BUILD)/4_1_global.odb FORCE ; @$(STAMP)

$(LOGS)/check_global.ok: $(STAMPS)/check_global
	CHECK_SETTINGS=flow/settings.tcl CHECK_ODB=$(BUILD)/4_1_global.odb CHECK_LEVEL=global $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_global.log 2>&1 \
	  || (tail -30 $(LOGS)/check_global.log; exit 1)
	touch $@

# Layout picture of a run, for its record under runs/: the scan database by
# default, or the final one with PICTURE_STAGE=6_final PICTURE_NAME=routed.
PICTURE_STAGE ?= 5_scan
PICTURE_NAME ?= placed
picture: $(BUILD)/$(PICTURE_STAGE).odb flow/picture.tcl flow/picture.py
	test -n "$(RUN)" || (echo "name the run: make picture RUN=name"; exit 1)
	mkdir -p runs/$(RUN)
	PICTURE_ODB=$(BUILD)/$(PICTURE_STAGE).odb PICTURE_OUTLINES=$(BUILD)/$(PICTURE_STAGE).outlines $(RUN_OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	klayout -zz -r flow/picture.py -rd outlines=$(BUILD)/$(PICTURE_STAGE).outlines -rd image=runs/$(RUN)/$(PICTURE_NAME).png

test: $(BUILD)/2_floorplan.odb $(BUILD)/3_pdn.odb $(BUILD)/5_scan.odb
	tests/test_check_floorplan.sh
	tests/test_flow_checks.sh

clean:
	rm -rf $(BUILD)

# hand-off views
include flow/views.mk

# Checks run on every landing
ci:
	scripts/ci.sh
