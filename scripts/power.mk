# Power report

POWER_SIGNOFF ?= $(BUILD)/signoff/mctnr
POWER_RUN ?=
POWER_REPORT ?= doc/power.rst
POWER_DEF ?= $(BUILD)/final/mctnr.def
POWER_DIR ?= $(BUILD)/power
POWER_THREADS ?= 4
# The plusargs of sign-off's workload run, which the report compares with its activity/run.log.cmd
POWER_PLUSARGS ?= +test=workload +period_ns=1
POWER_LEFS ?= $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

POWER_BENCH_LIST := $(POWER_DIR)/bench.f
POWER_BENCH_SOURCES = $(shell sed 's|\$${FLOW_HOME}|$(FLOW_HOME)|' tb/bench.f) tb/power_monitor.sv
POWER_BENCH := $(POWER_DIR)/verilator/mctnr_tb
POWER_DUTY := $(POWER_DIR)/duty.log

.PHONY: power-report power-duty

power-duty: $(POWER_DUTY)

$(POWER_BENCH_LIST): tb/bench.f
	@mkdir -p $(@D)
	sed 's|\$${FLOW_HOME}|$(FLOW_HOME)|' tb/bench.f > $@

# Build the bench with the duty monitors bound in, as sign-off builds its activity run
$(POWER_BENCH): $(POWER_BENCH_LIST) $(POWER_BENCH_SOURCES)
	@echo "power-duty: building the bench with the duty monitors, log in $(POWER_DIR)/build.log"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique --top-module mctnr_tb -j $(POWER_THREADS) \
	  --Mdir $(POWER_DIR)/verilator -o mctnr_tb -f $(POWER_BENCH_LIST) tb/power_monitor.sv \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -40 $(POWER_DIR)/build.log; exit 1; }
	echo "$$(git rev-parse --short HEAD) $$(git diff --quiet HEAD -- $(filter-out /%,$(POWER_BENCH_SOURCES)) \
	  && echo clean || echo modified)" > $(POWER_DIR)/source.txt

# Run the workload, with the plusargs and the sources' commit first in the record
$(POWER_DUTY): $(POWER_BENCH)
	@echo "power-duty: running $(POWER_PLUSARGS)"
	echo "DUTY plusargs $(POWER_PLUSARGS)" > $@.part
	echo "DUTY source $$(cat $(POWER_DIR)/source.txt)" >> $@.part
	$(POWER_BENCH) +verilator+seed+1 $(POWER_PLUSARGS) >> $@.part 2>&1
	grep -v '^- ' $@.part | grep -v '^DUTY ' | tail -1 | grep -qx "BENCH PASS"
	mv $@.part $@
	@echo "power-duty: $$(grep -c '^DUTY ' $@) duty lines in $@"

power-report: $(POWER_DUTY)
	@test -n "$(POWER_RUN)" || { echo "power-report: give the run's label, for example POWER_RUN='run 028, commit abc1234'"; exit 1; }
	$(PYTHON) scripts/power_report.py --signoff $(POWER_SIGNOFF) --duty $(POWER_DUTY) --def $(POWER_DEF) \
	  $(addprefix --lef ,$(POWER_LEFS)) --run "$(POWER_RUN)" --out $(POWER_REPORT)
