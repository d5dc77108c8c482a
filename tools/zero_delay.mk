# Top-level testbench on a zero-delay generic netlist in Poppy

ZERO_DELAY_DIR ?= build/zero_delay
ZERO_DELAY_TESTS ?= motion
ZERO_DELAY_JOBS ?= 4
ZERO_DELAY_BAD_CASE := tests/cases/zero_delay_direct_load
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SYNTHESIZE_GENERIC ?= /usr/local/bin/gatesyn tools/zero_delay.tcl
SIMULATE ?= /usr/local/bin/poppy sim

ZERO_DELAY_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ZERO_DELAY_BENCH := $(filter-out rtl/%,$(shell sed 's|\$${FLOW_HOME}|$(FLOW_HOME)|' tb/bench.f)) \
  tb/zero_delay_cells.sv tb/lane_trace.sv

# Event orders: share of the tx registers that take the values from before the edge, and the draw
ZERO_DELAY_ORDERS := own silicon mixed1 mixed2
ORDER_own := 0 1
ORDER_silicon := 1 1
ORDER_mixed1 := 0.5 1
ORDER_mixed2 := 0.5 2

ZERO_DELAY_RUNS := $(foreach order,$(ZERO_DELAY_ORDERS),$(foreach test,$(ZERO_DELAY_TESTS),$(order)/$(test)))

# One run of the bench: $(1) log, $(2) trace, $(3) test, then sources
BENCH_RUN = $(SIMULATE) --top mctnr_tb --top lane_trace --seed 1 --build-threads 1 --threads 1 \
  --cache $(dir $(1))cache +test=$(3) +lane_trace=$(2) > $(1) 2>&1

.PHONY: zero-delay zero-delay-fails FORCE

FORCE:

# Synthesize the generic netlist
$(ZERO_DELAY_DIR)/mctnr.gates.v: $(ZERO_DELAY_RTL) tools/zero_delay.tcl
	@mkdir -p $(@D)
	@echo "zero-delay: generic netlist, log in $(@D)/netlist.log"
	@FLOW_HOME=$(FLOW_HOME) $(SYNTHESIZE_GENERIC) $@ $(ZERO_DELAY_RTL) > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; rm -f $@; exit 1; }

# Write each order's copy
$(ZERO_DELAY_DIR)/%/mctnr.gates.v: $(ZERO_DELAY_DIR)/mctnr.gates.v scripts/zero_delay_orders.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/zero_delay_orders.py --netlist $< --output $@ \
	  --share $(word 1,$(ORDER_$*)) --seed $(word 2,$(ORDER_$*))

# Run the RTL for the reference trace
$(ZERO_DELAY_DIR)/rtl/%.trace: $(ZERO_DELAY_RTL) $(ZERO_DELAY_BENCH)
	@mkdir -p $(@D)
	@echo "zero-delay: RTL $*"
	@$(call BENCH_RUN,$(@D)/$*.log,$@.new,$*) $(ZERO_DELAY_RTL) $(ZERO_DELAY_BENCH); \
	  sort -s -n -k1,1 -k2,2 $@.new > $@ && rm $@.new
	@grep -v '^- ' $(@D)/$*.log | tail -1 | grep -qx "BENCH PASS" && test -s $@ \
	  || { echo "zero-delay: the RTL fails $* or sends nothing, see $(@D)/$*.log"; rm -f $@; exit 1; }

# Run one order and test against the bench and the RTL's lane words
$(addprefix $(ZERO_DELAY_DIR)/,$(addsuffix .verdict,$(ZERO_DELAY_RUNS))): $(ZERO_DELAY_DIR)/%.verdict: FORCE
	@order=$(patsubst %/,%,$(dir $*)); test=$(notdir $*); run=$(ZERO_DELAY_DIR)/$$order; \
	  rm -f $@; echo "zero-delay: $$order $$test simulating, log in $$run/$$test.log"; \
	  start=$$(date +%s); \
	  $(call BENCH_RUN,$$run/$$test.log,$$run/$$test.trace,$$test) $$run/mctnr.gates.v $(ZERO_DELAY_BENCH); \
	  seconds=$$(( $$(date +%s) - start )); \
	  sort -s -n -k1,1 -k2,2 $$run/$$test.trace > $$run/$$test.sorted; \
	  differing=$$(diff $(ZERO_DELAY_DIR)/rtl/$$test.trace $$run/$$test.sorted | grep -c '^[<>]'); \
	  bench=$$(grep -v '^- ' $$run/$$test.log | tail -1); \
	  if [ "$$bench" = "BENCH PASS" ] && [ $$differing -eq 0 ]; then verdict=pass; else verdict=FAIL; fi; \
	  echo "$$order $$test $$verdict $$seconds $$differing $$bench" > $@; \
	  echo "zero-delay: $$order $$test $$verdict in $$seconds s, $$differing lane words differ from the RTL, $$bench"; \
	  if [ $$verdict = FAIL ]; then \
	    grep -m 6 "ERROR" $$run/$$test.log; \
	    diff $(ZERO_DELAY_DIR)/rtl/$$test.trace $$run/$$test.sorted > $$run/$$test.diff; \
	    grep -m 4 '^<' $$run/$$test.diff | sed 's/^</  RTL    /'; \
	    grep -m 4 '^>' $$run/$$test.diff | sed 's/^>/  netlist/'; \
	  fi

# Every order of every test, then the table
zero-delay: $(ZERO_DELAY_DIR)/mctnr.gates.v
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f tools/zero_delay.mk -j $(ZERO_DELAY_JOBS) \
	    $(foreach order,$(ZERO_DELAY_ORDERS),$(ZERO_DELAY_DIR)/$(order)/mctnr.gates.v) \
	    $(foreach test,$(ZERO_DELAY_TESTS),$(ZERO_DELAY_DIR)/rtl/$(test).trace) || exit 1; \
	  $(MAKE) --no-print-directory -f tools/zero_delay.mk -j $(ZERO_DELAY_JOBS) \
	    $(addprefix $(ZERO_DELAY_DIR)/,$(addsuffix .verdict,$(ZERO_DELAY_RUNS))); \
	  echo "zero-delay: order, test, verdict, seconds, lane words that differ, last bench line"; \
	  failed=0; \
	  for run in $(ZERO_DELAY_RUNS); do \
	    test -s $(ZERO_DELAY_DIR)/$$run.verdict || { echo "$$run no verdict"; failed=$$((failed + 1)); continue; }; \
	    cat $(ZERO_DELAY_DIR)/$$run.verdict; grep -q " pass " $(ZERO_DELAY_DIR)/$$run.verdict || failed=$$((failed + 1)); \
	  done; \
	  echo "zero-delay: $$failed of $(words $(ZERO_DELAY_RUNS)) runs failed in $$(( $$(date +%s) - start )) s"; \
	  test $$failed -eq 0 && echo "ZERO DELAY PASS" || { echo "ZERO DELAY FAIL"; exit 1; }

# The bad case: the serializer loads on the deblocker's in_valid, which changes at tx edges.
# The run must fail in a mixed order.
ZERO_DELAY_BAD_DIR := $(ZERO_DELAY_DIR)/direct_load
ZERO_DELAY_BAD_RTL := $(patsubst rtl/tile_serializer.sv,$(ZERO_DELAY_BAD_DIR)/tile_serializer.sv,$(ZERO_DELAY_RTL))

zero-delay-fails: $(ZERO_DELAY_RTL) $(ZERO_DELAY_BAD_CASE)/serializer.sed
	@mkdir -p $(ZERO_DELAY_BAD_DIR)/mixed1
	@echo "zero-delay-fails: $(ZERO_DELAY_BAD_CASE), log in $(ZERO_DELAY_BAD_DIR)"
	@sed -f $(ZERO_DELAY_BAD_CASE)/serializer.sed rtl/tile_serializer.sv > $(ZERO_DELAY_BAD_DIR)/tile_serializer.sv
	@! cmp -s rtl/tile_serializer.sv $(ZERO_DELAY_BAD_DIR)/tile_serializer.sv \
	  || { echo "zero-delay-fails: FAIL, the case no longer changes rtl/tile_serializer.sv"; exit 1; }
	@FLOW_HOME=$(FLOW_HOME) $(SYNTHESIZE_GENERIC) $(ZERO_DELAY_BAD_DIR)/mctnr.gates.v $(ZERO_DELAY_BAD_RTL) \
	  > $(ZERO_DELAY_BAD_DIR)/netlist.log 2>&1 || { tail -20 $(ZERO_DELAY_BAD_DIR)/netlist.log; exit 1; }
	@$(PYTHON) scripts/zero_delay_orders.py --netlist $(ZERO_DELAY_BAD_DIR)/mctnr.gates.v \
	  --output $(ZERO_DELAY_BAD_DIR)/mixed1/mctnr.gates.v --share $(word 1,$(ORDER_mixed1)) --seed $(word 2,$(ORDER_mixed1))
	@test=$(firstword $(ZERO_DELAY_TESTS)); run=$(ZERO_DELAY_BAD_DIR)/mixed1; \
	  $(call BENCH_RUN,$$run/$$test.log,$$run/$$test.trace,$$test) $$run/mctnr.gates.v $(ZERO_DELAY_BENCH); \
	  grep -m 4 "ERROR" $$run/$$test.log; bench=$$(grep -v '^- ' $$run/$$test.log | tail -1); \
	  if [ "$$bench" = "BENCH FAIL" ]; then \
	    echo "zero-delay-fails: PASS, the bench rejects the bad case in order mixed1 ($$bench)"; \
	  else \
	    echo "zero-delay-fails: FAIL, the bad case ended with '$$bench'"; exit 1; \
	  fi
