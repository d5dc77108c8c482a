# Hand-off views of the routed block

# The views are written from the routed database, which the final stage leaves in the flow's results, and
# from the final GDS. The target asks for the final stage first, so a clean checkout gets its layout built, and
# an up-to-date layout is left as it is. The views of another layout name its database and GDS, and empty
# VIEWS_PREREQUISITES, so that no stage runs for them.
VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_LAYOUT ?= $(firstword $(wildcard $(BUILD)/final/mctnr.odb) $(FLOW_RESULTS)/6_final.odb)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_PREREQUISITES ?= $(FINAL_DEF) $(FINAL_GDS)
VIEWS_RUN ?=
VIEWS_COMMIT ?= $(shell git rev-parse --short HEAD)
VIEWS_JOBS ?= 4
STA ?= sta
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_MACRO_LEFS = $(VIEWS_PLATFORM)/lef/fakeram_256x128.lef $(VIEWS_PLATFORM)/lef/fakeram7_256x32.lef
VIEWS_CORNERS = SS FF
VIEWS_MODES = func shift
VIEWS_SESSION = scripts/views/session.sh
VIEWS_SOURCE = --run "$(VIEWS_RUN)" --commit $(VIEWS_COMMIT)

VIEWS_FILES = $(VIEWS_DIR)/mctnr.gds $(VIEWS_DIR)/mctnr.lef $(VIEWS_DIR)/mctnr.v $(VIEWS_DIR)/mctnr_lvs.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/mctnr_$(corner).lib $(VIEWS_DIR)/mctnr_$(corner).spef \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/mctnr_$(mode)_$(corner).sdc))
VIEWS_READ_BACK = $(addprefix $(VIEWS_WORK)/,lef.pass gds.pass lvs_netlist.pass \
  $(foreach corner,$(VIEWS_CORNERS),model_$(corner).pass $(foreach mode,$(VIEWS_MODES),netlist_$(mode)_$(corner).pass)))

.PHONY: views views-files views-read-back

# Build every view, then read each one back
views: $(VIEWS_PREREQUISITES)
	@test -s "$(VIEWS_LAYOUT)" || { echo "views: no routed database $(VIEWS_LAYOUT)"; exit 1; }
	@test -s "$(VIEWS_GDS)" || { echo "views: no final GDS $(VIEWS_GDS)"; exit 1; }
	@echo "views: from $(VIEWS_LAYOUT) and $(VIEWS_GDS) into $(VIEWS_DIR), $(VIEWS_JOBS) sessions at a time"
	@start=$$(date +%s); $(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-read-back; \
	  echo "views: every view built and read back in $$(( $$(date +%s) - start )) s"

views-files: $(VIEWS_FILES)
views-read-back: $(VIEWS_READ_BACK)

# Layout views
# One session writes the abstract, both netlists and the parasitics. The platform's extraction rules hold one
# process model, so the SS and FF files carry the same resistance and capacitance.
$(VIEWS_DIR)/mctnr.lef $(VIEWS_DIR)/mctnr.v $(VIEWS_DIR)/mctnr_lvs.v $(VIEWS_DIR)/mctnr_SS.spef \
  $(VIEWS_DIR)/mctnr_FF.spef &: $(VIEWS_LAYOUT) scripts/views/layout_views.tcl scripts/views/common.tcl
	LAYOUT_FILE=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) VIEWS="lef verilog spef" \
	  $(VIEWS_SESSION) layout_views $(VIEWS_WORK)/layout_views.log -- \
	  $(LAYOUT) -threads 1 -exit scripts/views/layout_views.tcl

# GDS with the macros
$(VIEWS_DIR)/mctnr.gds: $(VIEWS_LAYOUT) scripts/views/merge_gds.py
	$(VIEWS_SESSION) merge_gds $(VIEWS_WORK)/merge_gds.log -- \
	  $(PYTHON) scripts/views/merge_gds.py --gds $(VIEWS_GDS) --tech $(VIEWS_PLATFORM)/KLayout/asap7.lyt \
	  --tech-lef $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef --macro-lef $(VIEWS_MACRO_LEFS) --out $@
	@grep "^merge_gds: " $(VIEWS_WORK)/merge_gds.log

# Mean clock arrivals and the standalone constraints of each mode and corner
define views_mode_corner
$(VIEWS_WORK)/arrivals_$(1)_$(2).txt: $(VIEWS_LAYOUT) $(VIEWS_DIR)/mctnr_$(2).spef constraints/$(1).sdc \
  scripts/views/arrivals.tcl scripts/views/common.tcl
	TIMING_CORNER=$(2) LAYOUT_FILE=$(VIEWS_LAYOUT) SDC_FILE=constraints/$(1).sdc \
	  PARASITICS=$(VIEWS_DIR)/mctnr_$(2).spef ARRIVALS_FILE=$$@ \
	  $(VIEWS_SESSION) arrivals_$(1)_$(2) $(VIEWS_WORK)/arrivals_$(1)_$(2).log -- \
	  $(LAYOUT) -threads 1 -exit scripts/views/arrivals.tcl
	@grep "^arrivals: " $(VIEWS_WORK)/arrivals_$(1)_$(2).log

$(VIEWS_DIR)/mctnr_$(1)_$(2).sdc: $(VIEWS_WORK)/arrivals_$(1)_$(2).txt constraints/$(1).sdc \
  scripts/views/standalone_sdc.py
	$(PYTHON) scripts/views/standalone_sdc.py --sdc constraints/$(1).sdc --mode $(1) --corner $(2) \
	  --arrivals $$< $(VIEWS_SOURCE) --out $$@

$(VIEWS_WORK)/netlist_$(1)_$(2).pass: $(VIEWS_DIR)/mctnr.v $(VIEWS_DIR)/mctnr_$(1)_$(2).sdc \
  $(VIEWS_DIR)/mctnr_$(2).spef scripts/views/check_netlist.tcl scripts/views/common.tcl
	rm -f $$@
	TIMING_CORNER=$(2) NETLIST=$(VIEWS_DIR)/mctnr.v SDC_FILE=$(VIEWS_DIR)/mctnr_$(1)_$(2).sdc \
	  PARASITICS=$(VIEWS_DIR)/mctnr_$(2).spef \
	  $(VIEWS_SESSION) check_netlist $(VIEWS_WORK)/netlist_$(1)_$(2).log --check "check_netlist: libraries read" "" -- \
	  $(STA) -no_init -no_splash -exit scripts/views/check_netlist.tcl
	touch $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_mode_corner,$(mode),$(corner)))))

# Timing models, one session a corner
# The model's constraints leave out the driving cell, which would add its delay to every arc.
define views_corner
$(VIEWS_WORK)/model_$(1).sdc: $(VIEWS_WORK)/arrivals_func_$(1).txt constraints/func.sdc \
  scripts/views/standalone_sdc.py
	$(PYTHON) scripts/views/standalone_sdc.py --sdc constraints/func.sdc --mode func --corner $(1) \
	  --arrivals $$< $(VIEWS_SOURCE) --without-driving-cell --out $$@

$(VIEWS_DIR)/mctnr_$(1).lib: $(VIEWS_LAYOUT) $(VIEWS_WORK)/model_$(1).sdc $(VIEWS_DIR)/mctnr_$(1).spef \
  scripts/views/timing_model.tcl scripts/views/common.tcl
	TIMING_CORNER=$(1) LAYOUT_FILE=$(VIEWS_LAYOUT) SDC_FILE=$(VIEWS_WORK)/model_$(1).sdc \
	  PARASITICS=$(VIEWS_DIR)/mctnr_$(1).spef MODEL_FILE=$$@ \
	  $(VIEWS_SESSION) timing_model_$(1) $(VIEWS_WORK)/timing_model_$(1).log -- \
	  $(LAYOUT) -threads 1 -exit scripts/views/timing_model.tcl

$(VIEWS_WORK)/model_$(1).pass: $(VIEWS_DIR)/mctnr_$(1).lib $(VIEWS_WORK)/model_top.v scripts/views/check_model.tcl \
  scripts/views/common.tcl
	rm -f $$@
	MODEL_FILE=$(VIEWS_DIR)/mctnr_$(1).lib WRAPPER=$(VIEWS_WORK)/model_top.v \
	  $(VIEWS_SESSION) check_model $(VIEWS_WORK)/model_$(1).log --check "check_model: reading" "" -- \
	  $(STA) -no_init -no_splash -exit scripts/views/check_model.tcl
	touch $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

$(VIEWS_WORK)/model_top.v: $(VIEWS_DIR)/mctnr.v scripts/views/model_wrapper.py
	$(PYTHON) scripts/views/model_wrapper.py --netlist $< --out $@

# Read-backs of the layout views
# The LVS netlist is read with the cells' abstracts alone, which have no timing views.
$(VIEWS_WORK)/lef.pass: $(VIEWS_DIR)/mctnr.lef $(VIEWS_LAYOUT) scripts/views/check_lef.tcl scripts/views/common.tcl
	rm -f $@
	LEF_FILE=$(VIEWS_DIR)/mctnr.lef LAYOUT_FILE=$(VIEWS_LAYOUT) \
	  $(VIEWS_SESSION) check_lef $(VIEWS_WORK)/lef.log --check "check_lef: database read" "" -- \
	  $(LAYOUT) -threads 1 -exit scripts/views/check_lef.tcl
	touch $@

$(VIEWS_WORK)/gds.pass: $(VIEWS_DIR)/mctnr.gds $(VIEWS_DIR)/mctnr.lef scripts/views/check_gds.py
	rm -f $@
	$(VIEWS_SESSION) check_gds $(VIEWS_WORK)/gds.log --check "check_gds: reading" "" -- \
	  $(PYTHON) scripts/views/check_gds.py --gds $(VIEWS_DIR)/mctnr.gds --lef $(VIEWS_DIR)/mctnr.lef
	touch $@

$(VIEWS_WORK)/lvs_netlist.pass: $(VIEWS_DIR)/mctnr_lvs.v scripts/views/check_lvs_netlist.tcl scripts/views/common.tcl
	rm -f $@
	NETLIST=$(VIEWS_DIR)/mctnr_lvs.v \
	  $(VIEWS_SESSION) check_lvs_netlist $(VIEWS_WORK)/lvs_netlist.log --check "check_lvs_netlist: abstracts read" \
	  "ORD-2011" -- $(LAYOUT) -threads 1 -exit scripts/views/check_lvs_netlist.tcl
	touch $@

# Tables of the documents
# The pin table comes from the abstract, and the clock and lane tables from sign-off's parasitics, so run
# this after make views and the sign-off of the same database.
DOC_TABLES_PARASITICS ?= $(SIGNOFF_SPEF)

.PHONY: doc-tables
doc-tables:
	@test -n "$(VIEWS_RUN)" || { echo "doc-tables: name the run, as VIEWS_RUN=NNN"; exit 1; }
	$(PYTHON) scripts/views/pin_table.py --lef $(VIEWS_DIR)/mctnr.lef --run $(VIEWS_RUN) --commit $(VIEWS_COMMIT) \
	  --out doc/pin_table.rst
	$(PYTHON) scripts/clock_report.py --layout $(FINAL_DEF) --parasitics $(DOC_TABLES_PARASITICS) \
	  --out $(BUILD)/clock_report --rst doc/clock_report.rst --run $(VIEWS_RUN) --commit $(VIEWS_COMMIT)
	$(PYTHON) scripts/lane_table.py --layout $(FINAL_DEF) --parasitics $(DOC_TABLES_PARASITICS) \
	  --out $(BUILD)/lane_table --rst doc/lane_table.rst --run $(VIEWS_RUN) --commit $(VIEWS_COMMIT)

# Checks of the views
# They read the views and a sign-off run of the same layout, and write nothing but their own work folder, so
# they run again on whatever views and sign-off output they are given (VIEWS_CHECK_VIEWS, VIEWS_CHECK_SIGNOFF).
VIEWS_CHECK_VIEWS ?= $(VIEWS_DIR)
VIEWS_CHECK_SIGNOFF ?= $(SIGNOFF_OUT)
VIEWS_CHECK_WORK ?= $(BUILD)/views_checks
VIEWS_CHECK_SDC ?= constraints
# A model may give up to 5 ps more slack than flat timing, the spread seen between flat timing and a block
# timed alone, and far below the 25 ps of a driving cell counted into every arc.
TOP_TOLERANCE ?= 5
# The standalone constraints were within 5 ps of the committed ones on the layout before the clock gates.
SDC_TOLERANCE ?= 5
VIEWS_CHECK_INPUTS = $(VIEWS_CHECK_VIEWS)/mctnr.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_VIEWS)/mctnr_$(corner).lib \
  $(VIEWS_CHECK_VIEWS)/mctnr_$(corner).spef $(VIEWS_CHECK_SIGNOFF)/parasitics/$(corner).spef \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECK_VIEWS)/mctnr_$(mode)_$(corner).sdc \
    $(VIEWS_CHECK_SIGNOFF)/timing/$(mode)/$(corner)/sta.tsv))

.PHONY: views-checks views-pins views-top views-clock-window views-sdc views-sdc-tables views-checks-fails \
  views-pin-reference

views-checks: views-pins views-top views-clock-window views-sdc

# Ask for every input, and make none of them here
define views_check_inputs
	@missing=0; for file in $(VIEWS_CHECK_INPUTS); do \
	  test -s $$file || { echo "$(1): missing $$file"; missing=1; }; done; test $$missing -eq 0
endef

# Hold the abstract's pins and the layout's die and core to release 1.x
# Release 2.0 must drop into the place of 1.x at the top, so every pin shape, the size, the die and the rows'
# extent must equal the committed table exactly.
VIEWS_PIN_TABLE ?= doc/pins_1x.csv
VIEWS_SITE_LEF = $(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef

views-pins:
	$(PYTHON) scripts/views/pin_reference.py check --lef $(VIEWS_CHECK_VIEWS)/mctnr.lef \
	  --layout $(VIEWS_CHECK_SIGNOFF)/layout/final.def --site-lef $(VIEWS_SITE_LEF) --table $(VIEWS_PIN_TABLE)

# Write the table again from release 1.1's views and sign-off, named in full so that no newer build replaces it
views-pin-reference:
	@test -n "$(PIN_REFERENCE_VIEWS)" -a -n "$(PIN_REFERENCE_SIGNOFF)" || \
	  { echo "views-pin-reference: name release 1.1's views and sign-off, as PIN_REFERENCE_VIEWS=... PIN_REFERENCE_SIGNOFF=..."; exit 1; }
	$(PYTHON) scripts/views/pin_reference.py write --lef $(PIN_REFERENCE_VIEWS)/mctnr.lef \
	  --layout $(PIN_REFERENCE_SIGNOFF)/layout/final.def --site-lef $(VIEWS_SITE_LEF) \
	  --release 1.1 --source "run 019's layout" --out $(VIEWS_PIN_TABLE)

# Time the models at a top against flat sign-off timing
views-top:
	$(call views_check_inputs,views-top)
	@mkdir -p $(VIEWS_CHECK_WORK)/top
	$(PYTHON) scripts/views/model_wrapper.py --netlist $(VIEWS_CHECK_VIEWS)/mctnr.v --out $(VIEWS_CHECK_WORK)/top/top.v
	@set -e; for corner in $(VIEWS_CORNERS); do \
	  $(PYTHON) scripts/views/top_sdc.py --sdc $(VIEWS_CHECK_VIEWS)/mctnr_func_$$corner.sdc \
	    --out $(VIEWS_CHECK_WORK)/top/top_$$corner.sdc; \
	  TIMING_CORNER=$$corner MODEL_FILE=$(VIEWS_CHECK_VIEWS)/mctnr_$$corner.lib WRAPPER=$(VIEWS_CHECK_WORK)/top/top.v \
	    SDC_FILE=$(VIEWS_CHECK_WORK)/top/top_$$corner.sdc TABLE_FILE=$(VIEWS_CHECK_WORK)/top/top_$$corner.tsv \
	    $(VIEWS_SESSION) top_timing $(VIEWS_CHECK_WORK)/top/top_$$corner.log --check "top_timing: libraries read" "" -- \
	    $(STA) -no_init -no_splash -exit scripts/views/top_timing.tcl; \
	done
	$(PYTHON) scripts/views/top_check.py --signoff $(VIEWS_CHECK_SIGNOFF) --top-ss $(VIEWS_CHECK_WORK)/top/top_SS.tsv \
	  --top-ff $(VIEWS_CHECK_WORK)/top/top_FF.tsv --tolerance $(TOP_TOLERANCE)

# Measure the skew window of cfg_clk against core_clk, flat with sign-off's parasitics
# The window must hold the -19.9 to +25.1 ps that release 1.0 measured and the integration guide gives, because
# the top delivers cfg_clk within it.
CLOCK_WINDOW_AT_LEAST ?= 19.9 25.1
VIEWS_CLOCK_PAIRS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_WORK)/clock_window/$(corner).tsv)

views-clock-window:
	$(call views_check_inputs,views-clock-window)
	rm -rf $(VIEWS_CHECK_WORK)/clock_window
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(VIEWS_CLOCK_PAIRS)
	$(PYTHON) scripts/views/clock_window.py $(VIEWS_CLOCK_PAIRS) $(if $(CLOCK_WINDOW_AT_LEAST),--at-least $(CLOCK_WINDOW_AT_LEAST))

$(VIEWS_CHECK_WORK)/clock_window/%.tsv:
	TIMING_CORNER=$* NETLIST=$(VIEWS_CHECK_VIEWS)/mctnr.v SDC_FILE=$(VIEWS_CHECK_SDC)/func.sdc \
	  PARASITICS=$(VIEWS_CHECK_SIGNOFF)/parasitics/$*.spef PAIR_FILE=$@ \
	  $(VIEWS_SESSION) clock_pair $(@:.tsv=.log) --check "clock_pair: libraries read" "" -- \
	  $(STA) -no_init -no_splash -exit scripts/views/clock_pair.tcl

# Time every port under the committed and under the standalone constraints, then compare
VIEWS_SDC_TABLES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(foreach kind,committed standalone,\
  $(VIEWS_CHECK_WORK)/sdc/$(mode)_$(corner)_$(kind).tsv)))

views-sdc:
	$(call views_check_inputs,views-sdc)
	rm -rf $(VIEWS_CHECK_WORK)/sdc
	@start=$$(date +%s); $(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-sdc-tables || exit 1; \
	  echo "views-sdc: $(words $(VIEWS_SDC_TABLES)) sessions in $$(( $$(date +%s) - start )) s"
	$(PYTHON) scripts/views/sdc_compare.py --tables $(VIEWS_CHECK_WORK)/sdc --modes $(VIEWS_MODES) \
	  --corners $(VIEWS_CORNERS) --tolerance $(SDC_TOLERANCE)

views-sdc-tables: $(VIEWS_SDC_TABLES)

# Copy the kit's sequential libraries without the clock gates' arc condition, which stops the gated clocks
# in shift mode
VIEWS_CHECK_LIBRARIES = $(VIEWS_CHECK_WORK)/liberty
VIEWS_SEQUENTIAL = $(foreach corner,$(VIEWS_CORNERS),$(foreach flavor,LVT SLVT RVT,\
  $(VIEWS_CHECK_LIBRARIES)/asap7sc7p5t_SEQ_$(flavor)_$(corner)_nldm_220123.lib))

$(VIEWS_CHECK_LIBRARIES)/%.lib: $(VIEWS_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -gt 0 || { echo "views-sdc: no arc condition removed from $<"; exit 1; }

define views_sdc_table
$(VIEWS_CHECK_WORK)/sdc/$(1)_$(2)_$(3).tsv: $(VIEWS_SEQUENTIAL)
	TIMING_CORNER=$(2) NETLIST=$(VIEWS_CHECK_VIEWS)/mctnr.v PARASITICS=$(VIEWS_CHECK_VIEWS)/mctnr_$(2).spef \
	  SEQUENTIAL_LIBRARIES=$(VIEWS_CHECK_LIBRARIES) \
	  SDC_FILE=$(if $(filter committed,$(3)),$(VIEWS_CHECK_SDC)/$(1).sdc,$(VIEWS_CHECK_VIEWS)/mctnr_$(1)_$(2).sdc) \
	  TABLE_FILE=$$@ $(VIEWS_SESSION) port_budgets $$(@:.tsv=.log) --check "port_budgets: libraries read" "" -- \
	  $(STA) -no_init -no_splash -exit scripts/views/port_budgets.tcl
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(foreach kind,committed standalone,\
  $(eval $(call views_sdc_table,$(mode),$(corner),$(kind))))))

# Each check above rejects a bad input
views-checks-fails:
	VIEWS_CHECK_VIEWS=$(VIEWS_CHECK_VIEWS) VIEWS_CHECK_SIGNOFF=$(VIEWS_CHECK_SIGNOFF) WORK_DIR=$(BUILD)/tests/views_checks_fails \
	  CLOCK_WINDOW_AT_LEAST="$(CLOCK_WINDOW_AT_LEAST)" tests/views_checks_fails.sh
