# Own checks of the metal-only change

# Inputs
# The checks read the change's layout and sign-off output as they stand and never build them, so that the
# figures belong to the layout that was signed off. Release 2.0's routed layout is the reference, timed again
# here with its own sign-off parasitics, so that both sides come from the same scripts.
CHANGE_CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHANGE_BUILD = $(or $(ECO_DIR),$(BUILD)/eco)
CHANGE_CHECKS_DIR ?= $(CHANGE_BUILD)
CHANGE_SIGNOFF ?= $(or $(ECO_SIGNOFF_OUT),$(BUILD)/signoff/mctnr-eco)
CHANGE_SPEF = $(CHANGE_SIGNOFF)/parasitics
CHANGE_SOURCES ?= $(CHANGE_BUILD)/src
CHANGE_REFERENCE_DEF ?= $(FINAL_DEF)
CHANGE_REFERENCE_SIGNOFF ?= $(SIGNOFF_OUT)
CHANGE_REFERENCE ?= $(CHANGE_CHECKS_DIR)/release_2_0
CHANGE_LOGS = $(CHANGE_CHECKS_DIR)/checks
CHANGE_CHECK_TIMEOUT ?= 7200

# The lane figures may differ from the reference by this much, in ps
CHANGE_LANE_WITHIN ?= 0.5

# Checks in the order they run
# They run one at a time, because scan shift, the four-state bench and the views take four cores each.
CHANGE_CHECKS ?= clock-report clock-reference clock-compare lane-reference lane-table cell-mix port-slack \
  fourstate scan-ss scan-ff scan-fails timing-checks-fail cell-mix-fails spares floorplan views views-checks \
  clock-compare-fails lane-compare-fails spares-fails

.PHONY: change-checks change-clock-report change-clock-reference change-clock-compare change-lane-reference \
  change-lane-table change-cell-mix change-port-slack change-fourstate change-scan-ss change-scan-ff change-scan-fails \
  change-timing-checks-fail change-cell-mix-fails change-spares change-floorplan change-views change-views-checks \
  change-clock-compare-fails change-lane-compare-fails change-spares-fails

# Run every check, go on past a failure and fail at the end
# A check that runs past CHANGE_CHECK_TIMEOUT seconds is stopped and fails.
change-checks:
	@test -n "$(strip $(CHANGE_CHECKS_DIR))" || { echo "change-checks: CHANGE_CHECKS_DIR is empty"; exit 1; }
	@rm -rf $(CHANGE_LOGS)
	@mkdir -p $(CHANGE_LOGS)
	@echo "change-checks: $(words $(CHANGE_CHECKS)) checks of $(ECO_DEF) with $(CHANGE_SPEF), logs in $(CHANGE_LOGS)"
	@start=$$(date +%s); failed=; \
	  for check in $(CHANGE_CHECKS); do \
	    echo "change-checks: $$check: started"; \
	    begin=$$(date +%s); status=0; \
	    timeout -k 60 $(CHANGE_CHECK_TIMEOUT) $(MAKE) --no-print-directory -f $(CHANGE_CHECKS_MAKEFILE) change-$$check \
	      < /dev/null 2>&1 | tee $(CHANGE_LOGS)/$$check.log || status=$$?; \
	    elapsed=$$(( $$(date +%s) - begin )); \
	    if [ $$status -eq 0 ]; then \
	      result=passed; \
	    elif [ $$status -eq 124 ]; then \
	      result="TIMED OUT after $(CHANGE_CHECK_TIMEOUT) s"; failed="$$failed $$check"; \
	    else \
	      result="FAILED with status $$status"; failed="$$failed $$check"; \
	    fi; \
	    echo "change-checks: $$check: $$result in $$elapsed s"; \
	    printf '%-20s %s in %s s\n' "$$check" "$$result" "$$elapsed" >> $(CHANGE_LOGS)/summary.txt; \
	  done; \
	  sed 's/^/change-checks: /' $(CHANGE_LOGS)/summary.txt; \
	  elapsed=$$(( $$(date +%s) - start )); \
	  if [ -n "$$failed" ]; then echo "change-checks: FAILED:$$failed, in $$elapsed s"; exit 1; fi; \
	  echo "change-checks: PASS, $(words $(CHANGE_CHECKS)) checks in $$elapsed s"

# Clock report and its comparison with release 2.0's
# The clock tree must keep every figure at the report's printed precision, since the change adds no sink and
# routes no clock net.
change-clock-report:
	rm -rf $(CHANGE_CHECKS_DIR)/clock_report
	$(PYTHON) scripts/clock_report.py --layout $(ECO_DEF) --parasitics $(CHANGE_SPEF) --out $(CHANGE_CHECKS_DIR)/clock_report

change-clock-reference:
	rm -rf $(CHANGE_REFERENCE)/clock_report
	$(PYTHON) scripts/clock_report.py --layout $(CHANGE_REFERENCE_DEF) --parasitics $(CHANGE_REFERENCE_SIGNOFF)/parasitics \
	  --out $(CHANGE_REFERENCE)/clock_report

change-clock-compare:
	$(PYTHON) scripts/compare_clock_reports.py --report $(CHANGE_CHECKS_DIR)/clock_report \
	  --reference $(CHANGE_REFERENCE)/clock_report

# Lane table against release 2.0's
change-lane-reference:
	rm -rf $(CHANGE_REFERENCE)/lane_table
	$(PYTHON) scripts/lane_table.py --layout $(CHANGE_REFERENCE_DEF) --parasitics $(CHANGE_REFERENCE_SIGNOFF)/parasitics \
	  --out $(CHANGE_REFERENCE)/lane_table

change-lane-table:
	rm -rf $(CHANGE_CHECKS_DIR)/lane_table
	$(PYTHON) scripts/lane_table.py --layout $(ECO_DEF) --parasitics $(CHANGE_SPEF) --out $(CHANGE_CHECKS_DIR)/lane_table \
	  --reference $(CHANGE_REFERENCE)/lane_table/lane_table.csv --within $(CHANGE_LANE_WITHIN)

# Cell mix and port budgets
change-cell-mix:
	$(PYTHON) scripts/cell_mix.py --def $(ECO_DEF)

change-port-slack:
	$(PYTHON) scripts/port_slack.py --signoff $(CHANGE_SIGNOFF)

# Four-state bench on the patched sources
change-fourstate:
	@test -s $(CHANGE_SOURCES)/design.json || \
	  { echo "change-fourstate: no patched sources $(CHANGE_SOURCES)/design.json, run make eco-src"; exit 1; }
	$(MAKE) --no-print-directory -k -f tools/fourstate.mk fourstate fourstate-fails \
	  FOURSTATE_DESIGN=$(CHANGE_SOURCES)/design.json FOURSTATE_TB=$(CHANGE_SOURCES)/tb \
	  FOURSTATE_DIR=$(CHANGE_CHECKS_DIR)/fourstate

# Scan shift through every chain of the change's netlist
change-scan-ss:
	$(MAKE) --no-print-directory -f tools/scan.mk scan-shift SCAN_DEF=$(ECO_DEF) \
	  SCAN_PARASITICS=$(CHANGE_SPEF)/SS.spef SCAN_CORNER=SS SCAN_DIR=$(CHANGE_CHECKS_DIR)/scan_ss

change-scan-ff:
	$(MAKE) --no-print-directory -f tools/scan.mk scan-shift SCAN_DEF=$(ECO_DEF) \
	  SCAN_PARASITICS=$(CHANGE_SPEF)/FF.spef SCAN_CORNER=FF SCAN_DIR=$(CHANGE_CHECKS_DIR)/scan_ff

change-scan-fails:
	$(MAKE) --no-print-directory -f tools/scan.mk scan-shift-fails SCAN_DEF=$(ECO_DEF) \
	  SCAN_PARASITICS=$(CHANGE_SPEF)/SS.spef SCAN_CORNER=SS SCAN_DIR=$(CHANGE_CHECKS_DIR)/scan_fails

# Failing inputs of the clock, lane and cell mix checks
change-timing-checks-fail:
	WORK_DIR=$(CHANGE_CHECKS_DIR)/tests/timing_checks tests/timing_checks_fail.sh $(ECO_DEF)

change-cell-mix-fails:
	tests/cell_mix_fails.sh

# Spares and floorplan
# Every cluster cell must stand where release 2.0 placed it, and the spares that the change uses are listed
# apart from those that stay tied.
change-spares:
	$(PYTHON) scripts/check_spares.py --def $(ECO_DEF) --config flow/config.mk --reference $(CHANGE_REFERENCE_DEF)

change-floorplan:
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(ECO_DEF) --config flow/config.mk

# Views of the change and their checks
# The views read the database through a link of their own, because make would otherwise find the change's
# rule for the database and could build the layout again under its finished sign-off.
change-views:
	@test -s $(ECO_ODB) || { echo "change-views: no routed database $(ECO_ODB)"; exit 1; }
	mkdir -p $(CHANGE_CHECKS_DIR)/views_input
	ln -sfn $(abspath $(ECO_ODB)) $(CHANGE_CHECKS_DIR)/views_input/mctnr.odb
	$(MAKE) --no-print-directory -f $(CHANGE_CHECKS_MAKEFILE) views VIEWS_PREREQUISITES= \
	  VIEWS_LAYOUT=$(CHANGE_CHECKS_DIR)/views_input/mctnr.odb VIEWS_GDS=$(ECO_GDS) VIEWS_DIR=$(CHANGE_CHECKS_DIR)/views

change-views-checks:
	$(MAKE) --no-print-directory -k -f $(CHANGE_CHECKS_MAKEFILE) views-checks VIEWS_DIR=$(CHANGE_CHECKS_DIR)/views \
	  VIEWS_CHECK_VIEWS=$(CHANGE_CHECKS_DIR)/views VIEWS_CHECK_SIGNOFF=$(CHANGE_SIGNOFF) \
	  VIEWS_CHECK_WORK=$(CHANGE_CHECKS_DIR)/views_checks

# Failing inputs of the comparisons
change-clock-compare-fails:
	WORK_DIR=$(CHANGE_CHECKS_DIR)/tests/clock_compare_fails tests/clock_compare_fails.sh $(CHANGE_REFERENCE)/clock_report

change-lane-compare-fails:
	WORK_DIR=$(CHANGE_CHECKS_DIR)/tests/lane_reference_fails tests/lane_reference_fails.sh

change-spares-fails:
	WORK_DIR=$(CHANGE_CHECKS_DIR)/tests/check_spares_fails tests/check_spares_fails.sh $(CHANGE_REFERENCE_DEF)
