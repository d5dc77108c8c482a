# Four-state reset simulation in Poppy

FOURSTATE_DIR ?= build/fourstate
FOURSTATE_THREADS ?= 4
FOURSTATE_CASE := tests/cases/fourstate_no_reset
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

FOURSTATE_DESIGN ?= design.json
FOURSTATE_TB ?= tb
FOURSTATE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FOURSTATE_DESIGN)"))["files"]))')
FOURSTATE_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v)
# The bench's own cell models stand in for the kit's in Verilator only, so they are left out here.
FOURSTATE_MODELS := $(filter-out $(FOURSTATE_TB)/models/asap7_cells.sv,$(wildcard $(FOURSTATE_TB)/models/*.sv))
FOURSTATE_SOURCES := $(FOURSTATE_RTL) $(FOURSTATE_MODELS) $(FOURSTATE_CELLS) $(FOURSTATE_TB)/fourstate_tb.sv
SIMULATE ?= poppy sim
FOURSTATE_SIM = $(SIMULATE) -f $(FOURSTATE_DIR)/fourstate.f --top fourstate_tb --seed 1 \
  --cache $(FOURSTATE_DIR)/cache --build-threads $(FOURSTATE_THREADS) --threads $(FOURSTATE_THREADS)

.PHONY: fourstate fourstate-fails FORCE

FORCE:

# The list is written again whenever it changes, whatever the files' dates
$(FOURSTATE_DIR)/fourstate.f: $(FOURSTATE_SOURCES) $(FOURSTATE_DESIGN) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(FOURSTATE_SOURCES) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run from power-up, reset and idle, passing only on the bench's own verdict
fourstate: $(FOURSTATE_DIR)/fourstate.f
	@echo "fourstate: simulating, log in $(FOURSTATE_DIR)/fourstate.log"
	@$(FOURSTATE_SIM) > $(FOURSTATE_DIR)/fourstate.log 2>&1; status=$$?; \
	  grep "^fourstate:\|Error\|error" $(FOURSTATE_DIR)/fourstate.log | head -40; \
	  tail -1 $(FOURSTATE_DIR)/fourstate.log | grep -q "^FOURSTATE PASS" && test $$status -eq 0 \
	  && echo "FOURSTATE PASS" \
	  || { echo "FOURSTATE FAIL: the simulator ended with $$status, see $(FOURSTATE_DIR)/fourstate.log"; exit 1; }

# Run the bad case, which skips the reset, and expect the bench to fail
fourstate-fails: $(FOURSTATE_DIR)/fourstate.f
	@echo "fourstate-fails: simulating $(FOURSTATE_CASE), log in $(FOURSTATE_DIR)/fourstate_fails.log"
	@$(FOURSTATE_SIM) $$(cat $(FOURSTATE_CASE)/plusargs) > $(FOURSTATE_DIR)/fourstate_fails.log 2>&1; status=$$?; \
	  grep "^fourstate:\|FOURSTATE" $(FOURSTATE_DIR)/fourstate_fails.log | head -40; \
	  if [ $$status -ne 0 ] && grep -q "^FOURSTATE FAIL: [0-9]* control outputs were unknown" \
	    $(FOURSTATE_DIR)/fourstate_fails.log; then \
	    echo "fourstate-fails: PASS, the bench rejects a run without reset"; \
	  else \
	    echo "fourstate-fails: FAIL, the bench ended with $$status without reporting unknown outputs"; exit 1; \
	  fi
