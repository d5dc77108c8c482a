# Scan shift simulation in Poppy

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

SCAN_DIR ?= build/scan
SCAN_DEF ?= build/place/mctnr.def
SCAN_PARASITICS ?=
SCAN_CORNER ?= SS
SCAN_THREADS ?= 4
SCAN_CASE := tests/cases/scan_swapped_chains
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Library views and cell models
# The kit models only RVT, so LVT and SLVT get renamed copies of its files under the build folder.
PLATFORM := $(FLOW_HOME)/platforms/asap7
SCAN_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_256x32.lef
KIT_MODELS := $(addprefix $(PLATFORM)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v empty.v)
SCAN_MODELS := $(KIT_MODELS) $(foreach vt,L SL,$(addprefix $(SCAN_DIR)/cells/$(vt)_,$(notdir $(KIT_MODELS))))
# The bench's own cell models stand in for the kit's in Verilator only, so they are left out here.
SCAN_BENCH := $(filter-out tb/models/asap7_cells.sv,$(wildcard tb/models/*.sv)) tb/scan_shift_tb.sv

# Timing of the run
# Without parasitics (a SPEF file, or "placement") the netlist runs in zero delay, which the trace accepts
# only when no hop can race. With them it runs on SDF of one corner, the late delays at SS and the early
# ones at FF.
ifeq ($(SCAN_PARASITICS),)
SCAN_SDF :=
SCAN_TIMING := -nospecify
SCAN_TRACE_OPTIONS := --zero-delay
else
SCAN_SDF := $(SCAN_DIR)/mctnr_$(SCAN_CORNER).sdf
SCAN_TIMING := -sdf $(if $(filter FF,$(SCAN_CORNER)),min,max):scan_shift_tb.dut=$(SCAN_SDF)
SCAN_TRACE_OPTIONS :=
endif
SCAN_SIM = $(SIMULATE) --top scan_shift_tb --timescale 1ns/1ps --seed 1 $(SCAN_TIMING) \
  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)

.PHONY: scan-shift scan-shift-fails scan-trace FORCE

# A file list is written again whenever the list changes, whatever the files' dates
FORCE:

# Write the netlist of the layout
$(SCAN_DIR)/mctnr.v: $(SCAN_DEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "scan: writing $@ from $(SCAN_DEF)"
	@LEF_FILES="$(SCAN_LEFS)" DEF_FILE=$(SCAN_DEF) NETLIST_FILE=$@ $(VIEWER) -threads $(SCAN_THREADS) \
	  -exit scripts/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/write_netlist.log; rm -f $@; exit 1; }
	@test -s $@

# Write the shift mode's delays
$(SCAN_DIR)/mctnr_$(SCAN_CORNER).sdf: $(SCAN_DEF) $(filter-out placement,$(SCAN_PARASITICS)) scripts/scan_sdf.tcl \
  scripts/timing_session.tcl constraints/shift.sdc
	@mkdir -p $(@D)
	@echo "scan: writing $@ with $(SCAN_PARASITICS) parasitics"
	@TIMING_CORNER=$(SCAN_CORNER) LAYOUT_FILE=$(SCAN_DEF) SDC_FILE=constraints/shift.sdc \
	  PARASITICS=$(SCAN_PARASITICS) SDF_FILE=$@ FLOW_HOME=$(FLOW_HOME) $(VIEWER) -threads $(SCAN_THREADS) \
	  -exit scripts/scan_sdf.tcl > $(SCAN_DIR)/sdf_$(SCAN_CORNER).log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/sdf_$(SCAN_CORNER).log; rm -f $@; exit 1; }
	@test -s $@

# Rename the RVT models
$(SCAN_DIR)/cells/L_%.v: $(PLATFORM)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCAN_DIR)/cells/SL_%.v: $(PLATFORM)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Trace the chains
$(SCAN_DIR)/chains.txt: $(SCAN_DIR)/mctnr.v scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py --netlist $< --lef $(SCAN_LEFS) --out $(SCAN_DIR) $(SCAN_TRACE_OPTIONS) \
	  | tee $(SCAN_DIR)/scan_chains.log

scan-trace: $(SCAN_DIR)/chains.txt

$(SCAN_DIR)/scan_shift.f: $(SCAN_MODELS) $(SCAN_BENCH) $(SCAN_DIR)/mctnr.v FORCE
	@printf '%s\n' $(filter-out FORCE,$^) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The bench's verdict is its last line; the simulator's own reports, such as its summary of timing checks,
# start with a bracket and may follow it.
SCAN_VERDICT = grep -av '^\[' $(1) | tail -1

# Shift through every chain, passing only on the bench's own verdict
scan-shift: $(SCAN_DIR)/scan_shift.f $(SCAN_DIR)/chains.txt $(SCAN_SDF)
	@echo "scan-shift: simulating $(SCAN_DIR)/mctnr.v with $(if $(SCAN_SDF),$(SCAN_SDF),zero delay)"
	@echo "scan-shift: log in $(SCAN_DIR)/scan_shift.log"
	@status=0; /usr/bin/time -f "scan-shift: %e s, %M kB" -o $(SCAN_DIR)/scan_shift.time \
	  $(SCAN_SIM) --cache $(SCAN_DIR)/cache -f $(SCAN_DIR)/scan_shift.f +chains=$(SCAN_DIR)/chains.txt \
	  > $(SCAN_DIR)/scan_shift.log 2>&1 || status=$$?; \
	  { grep -ai "^scan_shift:\|error" $(SCAN_DIR)/scan_shift.log || true; } | head -60; cat $(SCAN_DIR)/scan_shift.time; \
	  $(call SCAN_VERDICT,$(SCAN_DIR)/scan_shift.log) | grep -q "^SCAN SHIFT PASS" && test $$status -eq 0 \
	  && $(call SCAN_VERDICT,$(SCAN_DIR)/scan_shift.log) \
	  || { echo "SCAN SHIFT FAIL: the simulator ended with $$status, see $(SCAN_DIR)/scan_shift.log"; exit 1; }

# Bad netlists
# Flops at the same place on two chains of one tree swap their SI nets, so lengths and polarities stay and
# only the patterns differ. Swapped across an input lane tree and another tree, the trace must fail.
SCAN_SWAPPED := $(SCAN_DIR)/swapped
SCAN_SWAPPED_TREES := $(SCAN_DIR)/swapped_trees

$(SCAN_SWAPPED)/mctnr.v: $(SCAN_DIR)/chains.txt $(SCAN_CASE)/swap_scan_inputs.py
	@mkdir -p $(@D)
	$(PYTHON) $(SCAN_CASE)/swap_scan_inputs.py --netlist $(SCAN_DIR)/mctnr.v --chains $(SCAN_DIR)/chains.json \
	  --pick same-tree --out $@ --picked $(@D)/picked.txt

$(SCAN_SWAPPED_TREES)/mctnr.v: $(SCAN_DIR)/chains.txt $(SCAN_CASE)/swap_scan_inputs.py
	@mkdir -p $(@D)
	$(PYTHON) $(SCAN_CASE)/swap_scan_inputs.py --netlist $(SCAN_DIR)/mctnr.v --chains $(SCAN_DIR)/chains.json \
	  --pick across-trees --out $@ --picked $(@D)/picked.txt

# A chain flop renamed as a spare cell: the trace must fail on a spare flop on a chain
SCAN_SPARE_ON_CHAIN := $(SCAN_DIR)/spare_on_chain

$(SCAN_SPARE_ON_CHAIN)/mctnr.v: $(SCAN_DIR)/chains.txt $(SCAN_CASE)/spare_on_chain.py
	@mkdir -p $(@D)
	$(PYTHON) $(SCAN_CASE)/spare_on_chain.py --netlist $(SCAN_DIR)/mctnr.v --chains $(SCAN_DIR)/chains.json --out $@

$(SCAN_SWAPPED)/scan_shift.f: $(SCAN_MODELS) $(SCAN_BENCH) $(SCAN_SWAPPED)/mctnr.v FORCE
	@printf '%s\n' $(filter-out FORCE,$^) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

scan-shift-fails: $(SCAN_SWAPPED)/scan_shift.f $(SCAN_SWAPPED_TREES)/mctnr.v $(SCAN_SPARE_ON_CHAIN)/mctnr.v $(SCAN_SDF)
	@echo "scan-shift-fails: tracing $(SCAN_SPARE_ON_CHAIN)/mctnr.v"
	@status=0; $(PYTHON) scripts/scan_chains.py --netlist $(SCAN_SPARE_ON_CHAIN)/mctnr.v --lef $(SCAN_LEFS) \
	  --out $(SCAN_SPARE_ON_CHAIN) > $(SCAN_SPARE_ON_CHAIN)/scan_chains.log 2>&1 || status=$$?; \
	  grep "^FAIL\|^SCAN CHAINS" $(SCAN_SPARE_ON_CHAIN)/scan_chains.log || true; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL 1 spare flops on a chain, such as spare_on_chain_flop" \
	    $(SCAN_SPARE_ON_CHAIN)/scan_chains.log; then \
	    echo "scan-shift-fails: PASS, the trace rejects a spare flop on a chain"; \
	  else \
	    echo "scan-shift-fails: FAIL, the trace ended with $$status without finding the spare flop on a chain"; exit 1; \
	  fi
	@echo "scan-shift-fails: tracing $(SCAN_SWAPPED_TREES)/mctnr.v"
	@status=0; $(PYTHON) scripts/scan_chains.py --netlist $(SCAN_SWAPPED_TREES)/mctnr.v --lef $(SCAN_LEFS) \
	  --out $(SCAN_SWAPPED_TREES) > $(SCAN_SWAPPED_TREES)/scan_chains.log 2>&1 || status=$$?; \
	  grep "^FAIL\|^SCAN CHAINS" $(SCAN_SWAPPED_TREES)/scan_chains.log || true; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL chain [0-9]* steps from .* without a lockup latch" \
	    $(SCAN_SWAPPED_TREES)/scan_chains.log; then \
	    echo "scan-shift-fails: PASS, the trace rejects chains swapped across clock trees"; \
	  else \
	    echo "scan-shift-fails: FAIL, the trace ended with $$status without the missing lockup latch"; exit 1; \
	  fi
	@echo "scan-shift-fails: simulating $(SCAN_SWAPPED)/mctnr.v with the chains of $(SCAN_DIR)/mctnr.v"
	@status=0; $(SCAN_SIM) --cache $(SCAN_SWAPPED)/cache -f $(SCAN_SWAPPED)/scan_shift.f +chains=$(SCAN_DIR)/chains.txt \
	  > $(SCAN_SWAPPED)/scan_shift.log 2>&1 || status=$$?; \
	  { grep -ai "^scan_shift: chain\|error\|SCAN SHIFT" $(SCAN_SWAPPED)/scan_shift.log || true; } | head -60; \
	  picked=$$(cat $(SCAN_SWAPPED)/picked.txt); \
	  if [ $$status -ne 0 ] && $(call SCAN_VERDICT,$(SCAN_SWAPPED)/scan_shift.log) \
	    | grep -qx "SCAN SHIFT FAIL: flush errors on chains none, pattern errors on chains $$picked"; then \
	    echo "scan-shift-fails: PASS, the bench rejects the swapped chains $$picked on their patterns alone"; \
	  else \
	    echo "scan-shift-fails: FAIL, the bench ended with $$status without rejecting chains $$picked alone"; exit 1; \
	  fi
