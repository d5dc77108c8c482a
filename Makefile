# mctnr build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 8

# Sources
# Take the RTL list from the design description, or else every file of rtl/ with the packages first.
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
endif

# Stage results
NETLIST := $(BUILD)/synth/mctnr.v
FLOORPLAN_DEF := $(BUILD)/floorplan/mctnr.def
PLACE_DEF := $(BUILD)/place/mctnr.def
PICTURE := $(BUILD)/place/mctnr.png
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  BUILD_DIR=$(abspath $(BUILD)) WORK_HOME=$(abspath $(BUILD))/flow NUM_CORES=$(THREADS)
FLOW_RESULTS := $(BUILD)/flow/results/asap7/mctnr/base
FLOW_LOGS := $(BUILD)/flow/logs/asap7/mctnr/base

.PHONY: synth floorplan place picture check check-test clean FORCE

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DEF)
place: $(PLACE_DEF)
picture: $(PICTURE)

# Input stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage is redone
# when the content of an input changes, whatever the files' dates. The placement stamp also hashes the
# floorplan database, which holds more than its DEF.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/synth.sha256: $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc FORCE
	$(stamp)

$(BUILD)/stamps/floorplan.sha256: $(NETLIST) constraints/func.sdc flow/config.mk flow/floorplan.tcl \
  flow/scan_swap.tcl flow/pdn.tcl tools/tools.mk FORCE
	$(stamp)

$(BUILD)/stamps/place.sha256: $(FLOORPLAN_DEF) flow/config.mk flow/scan_stitch.tcl flow/place_checks.tcl FORCE
	$(call stamp,$(FLOW_RESULTS)/2_floorplan.odb)

$(BUILD)/stamps/picture.sha256: $(PLACE_DEF) flow/picture.tcl FORCE
	$(stamp)

# Synthesis
$(NETLIST): $(BUILD)/stamps/synth.sha256
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	@mkdir -p $(@D)
	rm -f $@
	NUM_CORES=$(THREADS) $(SYNTHESIZE) $@ $(@D)/reports constraints/func.sdc $(RTL_FILES) 2>&1 | tee $(@D)/synth.log

# Floorplan, scan swap and power grid
# Fail on a constraint that matches nothing, which the layout tool only warns of.
$(FLOORPLAN_DEF): $(BUILD)/stamps/floorplan.sha256
	@mkdir -p $(@D)
	rm -rf $(BUILD)/flow
	$(FLOW) do-yosys do-1_synth do-floorplan 2>&1 | tee $(@D)/floorplan.log
	test -s $(FLOW_LOGS)/1_synth.log && test -s $(FLOW_LOGS)/2_1_floorplan.log
	! grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' $(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/2_1_floorplan.log
	DB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(LAYOUT) -exit flow/write_def.tcl > $(@D)/write_def.log 2>&1

# Placement with scan chains
$(PLACE_DEF): $(BUILD)/stamps/place.sha256
	@mkdir -p $(@D)
	@test -s $(FLOW_RESULTS)/2_floorplan.odb || { echo "place: no floorplan database, run make clean floorplan"; exit 1; }
	$(FLOW) do-place 2>&1 | tee $(@D)/place.log
	DB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$@ $(LAYOUT) -exit flow/write_def.tcl > $(@D)/write_def.log 2>&1

# Picture of the placed layout
$(PICTURE): $(BUILD)/stamps/picture.sha256
	rm -f $@
	DEF_FILE=$(PLACE_DEF) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) -exit flow/picture.tcl \
	  2>&1 | tee $(@D)/picture.log
	@test -s $@

# Floorplan and scan targets
check: $(FLOORPLAN_DEF) $(PLACE_DEF)
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACE_DEF) --config flow/config.mk

check-test:
	tests/check_floorplan_fails.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/flow $(BUILD)/stamps
