# Top-level testbench in Verilator and Poppy

BENCH_TESTS := workload capacity motion axi parameters reset_core reset_cfg \
               handshake_reset overflow framing drop_run drop_count \
               cut_frame stop_idle stop_late read_stall long_stall stall_frames stop_queued height_stall
EXTRA_BENCHES := event_counter drop_count_clear tile_queue
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 1.0
BENCH_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

BENCH_SOURCES := $(shell sed 's|\$${FLOW_HOME}|$(FLOW_HOME)|' tb/bench.f)
BENCH_LIST := $(BENCH_DIR)/bench.f
BENCH_BINARY := $(BENCH_DIR)/verilator/mctnr_tb

.PHONY: bench bench-build poppy $(addprefix bench-,$(BENCH_TESTS)) $(addprefix poppy-,$(BENCH_TESTS)) \
  $(addprefix extra-,$(EXTRA_BENCHES))

# file list with the kit path filled in
$(BENCH_LIST): tb/bench.f
	mkdir -p $(BENCH_DIR)
	sed 's|\$${FLOW_HOME}|$(FLOW_HOME)|' tb/bench.f > $@

# build once in Verilator, as sign-off does
bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_LIST) $(BENCH_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	  --top-module mctnr_tb -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/verilator -o mctnr_tb \
	  -f $(BENCH_LIST) > $(BENCH_DIR)/verilator_build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/verilator_build.log; exit 1)

# A run passes when the last line that the testbench prints is BENCH PASS.
# Verilator prints its run report after it, on lines that start with "- ".
BENCH_OWN_LINES = grep -v '^- ' $(1)
BENCH_PASSED = $(BENCH_OWN_LINES) | tail -1 | grep -qx "BENCH PASS"

# one run per test, timed
$(addprefix bench-,$(BENCH_TESTS)): bench-%: $(BENCH_BINARY)
	@/usr/bin/time -f "$* %e s" -o $(BENCH_DIR)/$*.time \
	  $(BENCH_BINARY) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1 || true; \
	  cat $(BENCH_DIR)/$*.time; $(call BENCH_PASSED,$(BENCH_DIR)/$*.log) \
	  || (grep -m 10 "ERROR" $(BENCH_DIR)/$*.log; $(call BENCH_OWN_LINES,$(BENCH_DIR)/$*.log) | tail -3; exit 1)

# The unit benches take the RTL and the models of the top bench's list, and their own file.
EXTRA_SOURCES := $(filter-out $(wildcard tb/*.sv),$(BENCH_SOURCES))
EXTRA_LIST := $(BENCH_DIR)/extra.f

$(EXTRA_LIST): $(BENCH_LIST)
	grep -v '^tb/[^/]*$$' $(BENCH_LIST) > $@

$(addprefix extra-,$(EXTRA_BENCHES)): extra-%: $(EXTRA_LIST) $(EXTRA_SOURCES) tb/%_tb.sv
	@mkdir -p $(BENCH_DIR)/$*_tb
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	  --top-module $*_tb -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/$*_tb -o $*_tb \
	  -f $(EXTRA_LIST) tb/$*_tb.sv > $(BENCH_DIR)/$*_tb/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/$*_tb/build.log; exit 1)
	@/usr/bin/time -f "$*_tb %e s" -o $(BENCH_DIR)/$*_tb/run.time \
	  $(BENCH_DIR)/$*_tb/$*_tb +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*_tb/run.log 2>&1 || true; \
	  cat $(BENCH_DIR)/$*_tb/run.time; $(call BENCH_PASSED,$(BENCH_DIR)/$*_tb/run.log) \
	  || (grep -m 10 "ERROR" $(BENCH_DIR)/$*_tb/run.log; $(call BENCH_OWN_LINES,$(BENCH_DIR)/$*_tb/run.log) | tail -3; exit 1)

# every test and unit bench in turn, with the total run time
bench: $(BENCH_BINARY)
	@failed=0; start=$$(date +%s.%N); \
	for test in $(BENCH_TESTS); do \
	  $(MAKE) --no-print-directory -f tools/bench.mk bench-$$test || failed=$$((failed + 1)); \
	done; \
	for unit in $(EXTRA_BENCHES); do \
	  $(MAKE) --no-print-directory -f tools/bench.mk extra-$$unit || failed=$$((failed + 1)); \
	done; \
	echo "all runs: $$(echo "$$(date +%s.%N) - $$start" | bc) s, $$failed failed"; \
	test $$failed -eq 0

# Poppy compiles and runs in one step, in four states
$(addprefix poppy-,$(BENCH_TESTS)): poppy-%: $(BENCH_LIST)
	@mkdir -p $(BENCH_DIR)/poppy
	@/usr/bin/time -f "$* %e s" -o $(BENCH_DIR)/poppy/$*.time \
	  poppy sim -f $(BENCH_LIST) --top mctnr_tb --seed 1 --cache $(BENCH_DIR)/poppy/cache \
	  --build-threads $(BENCH_THREADS) +test=$* +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/poppy/$*.log 2>&1 || true; \
	  cat $(BENCH_DIR)/poppy/$*.time; $(call BENCH_PASSED,$(BENCH_DIR)/poppy/$*.log) \
	  || (grep -m 10 "ERROR" $(BENCH_DIR)/poppy/$*.log; $(call BENCH_OWN_LINES,$(BENCH_DIR)/poppy/$*.log) | tail -3; exit 1)

# every test in turn in Poppy
poppy: $(BENCH_LIST)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(MAKE) --no-print-directory -f tools/bench.mk poppy-$$test || failed=$$((failed + 1)); \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# Two frames of 540 block rows at the capacity rates, every tile against the model, outside CI.
# The case is too large to commit, so it is made in the build folder.
FULLFRAME_DIR ?= $(BENCH_DIR)/fullframe
FULLFRAME_CASE := $(FULLFRAME_DIR)/cases/fullframe/expected.hex

.PHONY: fullframe

$(FULLFRAME_CASE): model/make_cases.py model/mctnr_model.py
	python3 model/make_cases.py --only fullframe --output $(FULLFRAME_DIR)/cases

# Row lines go to the log only; the run ends with the worst row and the figure.
fullframe: $(BENCH_BINARY) $(FULLFRAME_CASE)
	@echo "fullframe: log in $(FULLFRAME_DIR)/fullframe.log"
	@/usr/bin/time -f "fullframe %e s" -o $(FULLFRAME_DIR)/fullframe.time \
	  stdbuf -oL $(BENCH_BINARY) +test=fullframe +cases=$(FULLFRAME_DIR)/cases +period_ns=$(BENCH_PERIOD_NS) 2>&1 \
	  | tee $(FULLFRAME_DIR)/fullframe.log | grep --line-buffered -v '^ROW ' || true; \
	  cat $(FULLFRAME_DIR)/fullframe.time; $(call BENCH_PASSED,$(FULLFRAME_DIR)/fullframe.log)

# The top bench with the internal state checks bound in, outside sign-off, whose design check refuses a bench
# that reaches inside the design.
CHECKED_SOURCES := tb/state_checks.sv tb/tx_crossing_checks.sv
CHECKED_BINARY := $(BENCH_DIR)/checked/mctnr_tb

.PHONY: checked

$(CHECKED_BINARY): $(BENCH_LIST) $(BENCH_SOURCES) $(CHECKED_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	  --top-module mctnr_tb -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/checked -o mctnr_tb \
	  -f $(BENCH_LIST) $(CHECKED_SOURCES) > $(BENCH_DIR)/checked_build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/checked_build.log; exit 1)

# every top test in turn with the checks
checked: $(CHECKED_BINARY)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(CHECKED_BINARY) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/checked/$$test.log 2>&1 || true; \
	  if $(call BENCH_PASSED,$(BENCH_DIR)/checked/$$test.log); then echo "checked $$test: pass"; \
	  else failed=$$((failed + 1)); echo "checked $$test: FAIL"; grep -m 3 "Fatal\|ERROR" $(BENCH_DIR)/checked/$$test.log; fi; \
	done; \
	echo "checked: $$failed failed"; \
	test $$failed -eq 0
