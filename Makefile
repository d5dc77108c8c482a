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
CTS_DEF := $(BUILD)/cts/mctnr.def
ROUTE_DEF := $(BUILD)/route/mctnr.def
FINAL_DEF := $(BUILD)/final/mctnr.def
FINAL_GDS := $(BUILD)/final/mctnr.gds
FINAL_PICTURE := $(BUILD)/final/mctnr.png
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  BUILD_DIR=$(abspath $(BUILD)) WORK_HOME=$(abspath $(BUILD))/flow NUM_CORES=$(THREADS)
FLOW_RESULTS := $(BUILD)/flow/results/asap7/mctnr/base
FLOW_LOGS := $(BUILD)/flow/logs/asap7/mctnr/base

.PHONY: synth floorplan place picture cts route final check check-test clean FORCE

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DEF)
place: $(PLACE_DEF)
picture: $(PICTURE)
cts: $(CTS_DEF)
route: $(ROUTE_DEF)
final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_PICTURE)

# Input stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage is redone
# when the content of an input changes, whatever the files' dates. The placement stamp also hashes the
# floorplan database, which holds more than its DEF.
# Each make writes its own temporary file, so that two makes that check one stamp at once cannot mix them.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

$(BUILD)/stamps/synth.sha256: $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc FORCE
	$(stamp)

$(BUILD)/stamps/floorplan.sha256: $(NETLIST) constraints/func.sdc flow/config.mk flow/floorplan.tcl \
  flow/scan_swap.tcl flow/pdn.tcl tools/tools.mk FORCE
	$(stamp)

$(BUILD)/stamps/place.sha256: $(FLOORPLAN_DEF) flow/config.mk flow/scan_stitch.tcl flow/spare_cells.tcl \
  flow/place_checks.tcl FORCE
	$(call stamp,$(FLOW_RESULTS)/2_floorplan.odb)

$(BUILD)/stamps/picture.sha256: $(PLACE_DEF) scripts/layout_picture.py FORCE
	$(stamp)

$(BUILD)/stamps/cts.sha256: $(PLACE_DEF) constraints/func.sdc flow/config.mk flow/clock_tree.tcl \
  flow/lane_clusters.tcl flow/scan_enable_tree.tcl flow/clock_repair.tcl flow/sram_clock.tcl tools/tools.mk FORCE
	$(call stamp,$(FLOW_RESULTS)/3_place.odb)

$(BUILD)/stamps/route.sha256: $(CTS_DEF) flow/config.mk flow/global_route.tcl flow/detail_route.tcl \
  flow/routed_repair.tcl flow/sram_clock.tcl tools/tools.mk FORCE
	$(call stamp,$(FLOW_RESULTS)/4_cts.odb)

$(BUILD)/stamps/final.sha256: $(ROUTE_DEF) flow/config.mk flow/final_rc.tcl flow/final_timing.tcl tools/tools.mk FORCE
	$(call stamp,$(FLOW_RESULTS)/5_route.odb)

$(BUILD)/stamps/final_picture.sha256: $(FINAL_DEF) scripts/layout_picture.py FORCE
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

# Clock trees and timing repair
$(CTS_DEF): $(BUILD)/stamps/cts.sha256
	@mkdir -p $(@D)
	@test -s $(FLOW_RESULTS)/3_place.odb || { echo "cts: no placed database, run make place"; exit 1; }
	$(FLOW) do-cts 2>&1 | tee $(@D)/cts.log
	DB_FILE=$(FLOW_RESULTS)/4_cts.odb DEF_FILE=$@ $(LAYOUT) -exit flow/write_def.tcl > $(@D)/write_def.log 2>&1

# Global and detailed routing with fill cells
# Stop when global routing overflows, before the detailed router spends its time on it.
$(ROUTE_DEF): $(BUILD)/stamps/route.sha256
	@mkdir -p $(@D)
	@test -s $(FLOW_RESULTS)/4_cts.odb || { echo "route: no clock tree database, run make cts"; exit 1; }
	$(FLOW) do-grt 2>&1 | tee $(@D)/global_route.log
	! grep -E 'GRT-0(116|118)' $(FLOW_LOGS)/5_1_grt.log
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc 2>&1 | tee $(@D)/route.log
	DB_FILE=$(FLOW_RESULTS)/5_route.odb DEF_FILE=$@ $(LAYOUT) -exit flow/write_def.tcl > $(@D)/write_def.log 2>&1

# Final report, GDS merge and the sign-off DEF
$(FINAL_DEF) $(FINAL_GDS) &: $(BUILD)/stamps/final.sha256
	@mkdir -p $(@D)
	@test -s $(FLOW_RESULTS)/5_route.odb || { echo "final: no routed database, run make route"; exit 1; }
	rm -f $(FLOW_RESULTS)/6_*.gds
	$(FLOW) do-final do-gds 2>&1 | tee $(@D)/final.log
	test -s $(FLOW_RESULTS)/6_final.gds
	DB_FILE=$(FLOW_RESULTS)/6_final.odb DEF_FILE=$(FINAL_DEF) $(LAYOUT) -exit flow/write_def.tcl > $(@D)/write_def.log 2>&1
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)

# Pictures of the floorplan, with cells coloured by unit and no wires
PICTURE_LEFS = $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
DRAW_PICTURE = $(PYTHON) scripts/layout_picture.py $(addprefix --lef ,$(PICTURE_LEFS))

$(FINAL_PICTURE): $(BUILD)/stamps/final_picture.sha256
	rm -f $@
	$(DRAW_PICTURE) --def $(FINAL_DEF) --out $@ 2>&1 | tee $(@D)/picture.log
	@test -s $@

# Event cases
# The model writes the register steps that the bench's event tests check. events writes them into
# tests/events, and events-check makes them again and fails on any difference from EVENT_CASES.
EVENT_CASES ?= tests/events
EVENT_CASES_AGAIN := $(BUILD)/events

.PHONY: events events-check

events:
	$(PYTHON) model/make_cases.py --events --output tests/events

events-check:
	rm -rf $(EVENT_CASES_AGAIN)
	$(PYTHON) model/make_cases.py --events --output $(EVENT_CASES_AGAIN)
	diff -r $(EVENT_CASES_AGAIN) $(EVENT_CASES)
	@echo "events: $$(ls $(EVENT_CASES_AGAIN) | wc -l) entries equal to $(EVENT_CASES)"

$(PICTURE): $(BUILD)/stamps/picture.sha256
	rm -f $@
	$(DRAW_PICTURE) --def $(PLACE_DEF) --out $@ 2>&1 | tee $(@D)/picture.log
	@test -s $@

# Floorplan and scan targets
check: $(FLOORPLAN_DEF) $(PLACE_DEF)
	status=0; \
	  $(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACE_DEF) --config flow/config.mk || status=1; \
	  $(PYTHON) scripts/check_spares.py --def $(PLACE_DEF) --config flow/config.mk || status=1; \
	  exit $$status

check-test: $(FLOORPLAN_DEF) $(PLACE_DEF)
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) WORK_DIR=$(BUILD)/tests/check_floorplan_fails tests/check_floorplan_fails.sh $(PLACE_DEF)
	WORK_DIR=$(BUILD)/tests/check_spares_fails tests/check_spares_fails.sh $(PLACE_DEF)
fullframe: ; @$(MAKE) --no-print-directory -f tools/bench.mk fullframe

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/final \
	  $(BUILD)/events $(BUILD)/flow $(BUILD)/stamps

# Continuous integration
# Each step writes a log under $(CI_LOGS) and prints a line as it starts and ends. Steps that only read the
# placed design run side by side, while those that call make on the layout follow one another, because
# they rewrite the same input stamps. Those calls run one job at a time, since the flow's stages must not
# overlap.
include tools/equivalence.mk

CI_LOGS = $(BUILD)/ci
# The directed bench's failing-input test builds one bench after another on two cores, so it runs as a fifth
# step beside the others.
CI_JOBS ?= 5
# The bench step (bench, coverage and mutants) is the longest, so it takes every core but the four that the
# layout steps beside it mostly use.
CI_LAYOUT_THREADS ?= 4
CI_SIGNOFF_CORES ?= $(shell cores=$$(nproc); echo $$(( cores > 8 ? cores - $(CI_LAYOUT_THREADS) : 4 )))
CI_SIGNOFF = signoff run signoff/mctnr.toml -j $(CI_SIGNOFF_CORES)
CI_EARLY = signoff run signoff/mctnr.toml -j $(CI_LAYOUT_THREADS)
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
# The view checks need a routed layout, its views and a sign-off run, so make views-checks-fails runs them.
# The power report's test needs a whole sign-off run's power output, so it runs after make signoff, not in CI.
CI_TEST_STEPS := $(patsubst tests/%.sh,ci-test-%,$(filter-out tests/check_floorplan_fails.sh tests/check_spares_fails.sh \
  tests/views_checks_fails.sh tests/power_report_fails.sh,$(wildcard tests/*.sh)))
CI_STEPS := ci-model ci-cases ci-bench ci-frame-ends ci-zero-delay ci-place ci-check $(CI_TEST_STEPS) ci-equivalence ci-early

.PHONY: ci $(CI_STEPS)

# Run one step with its output in its log
define ci_step
	@mkdir -p $(CI_LOGS)
	@echo "ci: $(1): started"
	@start=$$(date +%s); status=0; ( $(2) ) > $(CI_LOGS)/$(1).log 2>&1 < /dev/null || status=$$?; \
	  elapsed=$$(( $$(date +%s) - start )); \
	  if [ $$status -ne 0 ]; then \
	    tail -n 25 $(CI_LOGS)/$(1).log | sed 's/^/ci: $(1): /'; \
	    echo "ci: $(1): FAILED with status $$status in $$elapsed s, log in $(CI_LOGS)/$(1).log"; exit 1; \
	  fi; \
	  echo "ci: $(1): passed in $$elapsed s: $$(tail -n 1 $(CI_LOGS)/$(1).log)"
endef

# Pass a sign-off run only when its last line is SIGNOFF PARTIAL or SIGNOFF OPEN
ci_verdict = tail -n 1 $(CI_LOGS)/$(1).log | grep -Eq '^SIGNOFF (PARTIAL|OPEN) '

# Make the cases again and compare every file with the committed ones
CI_CASES = rm -rf $(CI_LOGS)/cases && $(PYTHON) model/make_cases.py --output $(CI_LOGS)/cases && failed=0 \
  && for entry in $(CI_LOGS)/cases/*; do diff -rq $$entry tests/cases/$$(basename $$entry) || failed=1; done \
  && test $$failed -eq 0 && echo "cases: $$(ls $(CI_LOGS)/cases | wc -l) entries equal to tests/cases"

# Run every step, and go on past a failure to report the others
ci:
	@echo "ci: $(words $(CI_STEPS)) steps, $(CI_JOBS) at a time, logs in $(CI_LOGS)"
	@start=$$(date +%s); status=0; $(MAKE) --no-print-directory -k -j $(CI_JOBS) $(CI_STEPS) || status=$$?; \
	  elapsed=$$(( $$(date +%s) - start )); \
	  if [ $$status -ne 0 ]; then echo "ci: FAILED in $$elapsed s"; exit 1; fi; \
	  echo "ci: PASS in $$elapsed s"

ci-model:
	$(call ci_step,model,$(PYTHON) model/test_model.py)

ci-cases:
	$(call ci_step,cases,$(CI_CASES) && $(MAKE) -j1 --no-print-directory events-check)

ci-bench:
	$(call ci_step,bench,$(CI_SIGNOFF) --only $(CI_BENCH_CHECKS) --out $(BUILD)/signoff_ci_bench \
	  && $(call ci_verdict,bench))

# The failing-input test of the event cases repeats runs of the bench step
ci-test-event_cases_fails: ci-bench

# Sign-off's bench takes twelve runs at most, so the tests of cut frames, stops and read stalls run here and
# in make signoff, from the same testbench
FRAME_END_TESTS := cut_frame stop_idle stop_late read_stall long_stall stall_frames stop_queued height_stall

ci-frame-ends:
	$(call ci_step,frame-ends,$(MAKE) -j1 --no-print-directory -k -f tools/bench.mk \
	  $(addprefix bench-,$(FRAME_END_TESTS)) BENCH_DIR=$(BUILD)/bench_frame_ends)

# The bench on the zero-delay netlist in four event orders, with the motion test, and its bad case
ci-zero-delay:
	$(call ci_step,zero-delay,$(MAKE) -j1 --no-print-directory -f tools/zero_delay.mk zero-delay zero-delay-fails \
	  ZERO_DELAY_JOBS=2 ZERO_DELAY_DIR=$(BUILD)/zero_delay)

ci-place:
	$(call ci_step,place,$(MAKE) -j1 --no-print-directory place THREADS=$(CI_LAYOUT_THREADS))

ci-check: ci-place
	$(call ci_step,check,$(MAKE) -j1 --no-print-directory check check-test)

$(CI_TEST_STEPS): ci-test-%: ci-place
	$(call ci_step,test-$*,MAKEFLAGS= WORK_DIR=$(BUILD)/tests/$* tests/$*.sh $(PLACE_DEF))

# The failing equivalence test reuses the inputs of the check
$(filter ci-test-equivalence%,$(CI_TEST_STEPS)): ci-equivalence

ci-equivalence: ci-check
	$(call ci_step,equivalence,$(MAKE) -j1 --no-print-directory equivalence)

ci-early: ci-place
	$(call ci_step,early,$(CI_EARLY) --early $(PLACE_DEF) --out $(BUILD)/signoff_ci_early \
	  && $(call ci_verdict,early))

# Sign-off
# The whole sign-off of the final layout, then the project's own checks of the targets that sign-off does not
# measure, on sign-off's own parasitics. Every check runs, and the target fails if any of them fails.
SIGNOFF_OUT = $(BUILD)/signoff/mctnr
SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics

.PHONY: signoff signoff-run signoff-scripts

# make signoff signs off the final layout and then runs every own check on it, going on past a failure to
# report the rest.
signoff:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-run || status=1; \
	  $(MAKE) --no-print-directory -k signoff-scripts || { status=1; echo "signoff: an own check failed"; }; \
	  if [ $$status -ne 0 ]; then echo "signoff: the sign-off run or an own check failed"; exit 1; fi; \
	  echo "signoff: signed off and every own check passed"

# The whole run records its main figures in runs/signoff.csv, which is committed with the layout's figures.
SIGNOFF_ARGS ?= --record

signoff-run: $(FINAL_DEF) $(FINAL_GDS)
	signoff run signoff/mctnr.toml -D layout=$(BUILD)/final -D netlist=$(BUILD)/synth --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	  | tee $(BUILD)/signoff.log
	tail -n 1 $(BUILD)/signoff.log | grep -Eq '^SIGNOFF (PASS|OPEN) '

# Own checks in the order they run, one at a time, because scan shift, the four-state bench, the views and the
# power report's duty run take four cores each. Every check runs, and the target fails at the end if any failed.
OWN_CHECKS := clock-report lane-table cell-mix fourstate scan-ss scan-ff scan-fails timing-checks-fail \
  cell-mix-fails port-slack spares floorplan check views views-checks power-report-fails zero-delay frame-ends
OWN_LOGS = $(BUILD)/own_checks

.PHONY: $(addprefix own-,$(OWN_CHECKS))

signoff-scripts:
	@rm -rf $(OWN_LOGS)
	@mkdir -p $(OWN_LOGS)
	@failed=; start=$$(date +%s); \
	  for check in $(OWN_CHECKS); do \
	    echo "own checks: $$check: started"; \
	    begin=$$(date +%s); status=0; \
	    $(MAKE) --no-print-directory own-$$check < /dev/null 2>&1 | tee $(OWN_LOGS)/$$check.log || status=$$?; \
	    elapsed=$$(( $$(date +%s) - begin )); \
	    if [ $$status -eq 0 ]; then result=passed; else result="FAILED with status $$status"; failed="$$failed $$check"; fi; \
	    printf '%-20s %s in %s s\n' "$$check" "$$result" "$$elapsed" >> $(OWN_LOGS)/summary.txt; \
	  done; \
	  sed 's/^/own checks: /' $(OWN_LOGS)/summary.txt; \
	  elapsed=$$(( $$(date +%s) - start )); \
	  if [ -n "$$failed" ]; then echo "own checks: FAILED:$$failed, in $$elapsed s"; exit 1; fi; \
	  echo "own checks: PASS, $(words $(OWN_CHECKS)) checks in $$elapsed s"

own-clock-report:
	$(PYTHON) scripts/clock_report.py --layout $(FINAL_DEF) --parasitics $(SIGNOFF_SPEF) --out $(BUILD)/clock_report

own-lane-table:
	$(PYTHON) scripts/lane_table.py --layout $(FINAL_DEF) --parasitics $(SIGNOFF_SPEF) --out $(BUILD)/lane_table

own-cell-mix:
	$(PYTHON) scripts/cell_mix.py --def $(FINAL_DEF)

own-fourstate:
	$(MAKE) --no-print-directory -f tools/fourstate.mk fourstate fourstate-fails

own-scan-ss:
	$(MAKE) --no-print-directory -f tools/scan.mk scan-shift SCAN_DEF=$(FINAL_DEF) \
	  SCAN_PARASITICS=$(SIGNOFF_SPEF)/SS.spef SCAN_CORNER=SS SCAN_DIR=$(BUILD)/scan_ss

own-scan-ff:
	$(MAKE) --no-print-directory -f tools/scan.mk scan-shift SCAN_DEF=$(FINAL_DEF) \
	  SCAN_PARASITICS=$(SIGNOFF_SPEF)/FF.spef SCAN_CORNER=FF SCAN_DIR=$(BUILD)/scan_ff

own-scan-fails:
	$(MAKE) --no-print-directory -f tools/scan.mk scan-shift-fails SCAN_DEF=$(FINAL_DEF) \
	  SCAN_PARASITICS=$(SIGNOFF_SPEF)/SS.spef SCAN_CORNER=SS SCAN_DIR=$(BUILD)/scan_fails

own-timing-checks-fail:
	tests/timing_checks_fail.sh $(FINAL_DEF)

own-cell-mix-fails:
	tests/cell_mix_fails.sh

own-port-slack:
	$(PYTHON) scripts/port_slack.py --signoff $(SIGNOFF_OUT)

own-spares:
	$(PYTHON) scripts/check_spares.py --def $(FINAL_DEF) --config flow/config.mk

own-floorplan:
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(FINAL_DEF) --config flow/config.mk

own-check:
	$(MAKE) --no-print-directory check

own-views:
	$(MAKE) --no-print-directory views

own-views-checks:
	$(MAKE) --no-print-directory views-checks

# The power report's failing-input test reads this run's power output and a duty run of its workload.
own-power-report-fails:
	$(MAKE) --no-print-directory power-duty
	tests/power_report_fails.sh $(SIGNOFF_OUT)

# Every bench test but the scan step of reset_core on the zero-delay netlist, in four event orders
ZERO_DELAY_ALL := motion workload capacity axi parameters reset_cfg handshake_reset overflow framing drop_run drop_count

own-frame-ends:
	$(MAKE) --no-print-directory -k -f tools/bench.mk $(addprefix bench-,$(FRAME_END_TESTS)) BENCH_DIR=$(BUILD)/bench_frame_ends

own-zero-delay:
	$(MAKE) --no-print-directory -f tools/zero_delay.mk zero-delay zero-delay-fails ZERO_DELAY_TESTS="$(ZERO_DELAY_ALL)" \
	  ZERO_DELAY_DIR=$(BUILD)/zero_delay

# Hand-off views
include flow/views.mk

# Power report of a sign-off run
include scripts/power.mk

