# Equivalence of the placed netlist with the RTL

REFERENCE = /usr/local/bin/gatesyn ref
EQUIVALENCE_DIR ?= $(BUILD)/equivalence
EQUIVALENCE_ALTERED_DIR ?= $(BUILD)/equivalence_altered
EQUIVALENCE_ALTERED_PORT ?= s_axil_rvalid
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 900
EQUIVALENCE_HINTS = $(BUILD)/synth/reports/stages
EQUIVALENCE_DATABASE = $(FLOW_RESULTS)/3_place.odb

# Libraries as synthesis reads them, macros last
EQUIVALENCE_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBRARIES = $(foreach vt,LVT SLVT RVT,$(addprefix $(EQUIVALENCE_LIBRARY_DIR)/asap7sc7p5t_, \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(EQUIVALENCE_LIBRARY_DIR)/fakeram_256x128.lib $(EQUIVALENCE_LIBRARY_DIR)/fakeram7_256x32.lib

# Every clock input of the design description
EQUIVALENCE_CLOCKS := $(shell $(PYTHON) -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')

equivalence_comma := ,
equivalence_list = $(subst ' ','$(equivalence_comma) ',$(patsubst %,'%',$(strip $(1))))
equivalence_differences = import json; report = json.load(open('report.json')); \
  print(' '.join(sorted({item['golden'] for item in report['comparison']['differences']})))

.PHONY: equivalence equivalence-altered

# Write the placed netlist from the layout database
$(EQUIVALENCE_DIR)/placed.v: $(PLACE_DEF) scripts/write_placed_netlist.tcl
	@mkdir -p $(@D)
	@echo "equivalence: writing $@ from $(EQUIVALENCE_DATABASE)"
	@DB_FILE=$(EQUIVALENCE_DATABASE) NETLIST_FILE=$@ $(LAYOUT) -exit scripts/write_placed_netlist.tcl \
	  > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }
	@test -s $@

# Take the scan outputs off a copy of the netlist
# The RTL ties them low, and the stitched chains drive them only in scan mode.
$(EQUIVALENCE_DIR)/inputs/netlist.v: $(EQUIVALENCE_DIR)/placed.v scripts/remove_ports.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/remove_ports.py $< $@ --ports scan_out

# Write the reference from the RTL without the scan outputs
$(EQUIVALENCE_DIR)/inputs/reference.v: $(RTL_FILES) design.json tools/equivalence.mk
	@mkdir -p $(@D)
	@echo "equivalence: writing the reference $@"
	@$(REFERENCE) --top mctnr $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/findings.txt -o $@ $(RTL_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	@grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/findings.txt \
	  | sed 's/^/equivalence: reference holds /' || true

# Run the check in the real folder, because the checker refuses paths through links and inputs beside its job
# An exit status of 0 is the only pass. A pass that dropped cells without a library view is a failure too.
define equivalence_run
	@hints=$$(realpath -e $(EQUIVALENCE_HINTS)) \
	  || { echo "equivalence: FAIL, no synthesis stages in $(EQUIVALENCE_HINTS)"; exit 1; }; \
	  sed -e "s|@LIBRARIES@|$(call equivalence_list,$(EQUIVALENCE_LIBRARIES))|" \
	  -e "s|@CLOCKS@|$(call equivalence_list,$(EQUIVALENCE_CLOCKS))|" -e "s|@HINTS@|$$hints|" \
	  -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" \
	  tools/equivalence.yaml.in > $(1)/job.yaml
	@echo "equivalence: checking $(1)/inputs/netlist.v against the RTL, clocks $(EQUIVALENCE_CLOCKS)"
	@echo "equivalence: budget $(EQUIVALENCE_BUDGET) s, log in $(1)/eqcheck.out"
	@folder=$$(realpath -e $(1)); cd "$$folder"; rm -f report.json eqcheck.log eqcheck.out; \
	  start=$$(date +%s); status=0; \
	  $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  elapsed=$$(( $$(date +%s) - start )); \
	  { grep -o "Verdict: .*" eqcheck.out || true; } | tail -1 | sed 's/^/equivalence: /'; \
	  case $$status in \
	    0) if grep -q "instances dropped" eqcheck.out; then \
	         echo "equivalence: FAIL, cells without a library view were left out"; exit 1; \
	       fi; \
	       echo "equivalence: PASS, the netlist equals the RTL, in $$elapsed s";; \
	    1) ports=$$($(PYTHON) -c "$(equivalence_differences)" || true); \
	       echo "equivalence: FAIL, the netlist differs from the RTL at $$ports, in $$elapsed s"; exit 1;; \
	    2) echo "equivalence: FAIL, neither a proof nor a difference, in $$elapsed s"; exit 1;; \
	    *) tail -5 eqcheck.out; echo "equivalence: FAIL, the check could not run (status $$status)"; exit 1;; \
	  esac
endef

equivalence: $(EQUIVALENCE_DIR)/inputs/netlist.v $(EQUIVALENCE_DIR)/inputs/reference.v
	$(call equivalence_run,$(EQUIVALENCE_DIR))

# Drive one output port through an inverter in place of its buffer
$(EQUIVALENCE_ALTERED_DIR)/inputs/netlist.v: $(EQUIVALENCE_DIR)/inputs/netlist.v FORCE
	@mkdir -p $(@D)
	@sed '/^ *BUF/{N;s/^\( *\)BUF[^ ]* \([^\n]*\n *\.Y($(EQUIVALENCE_ALTERED_PORT)));\)/\1INVx2_ASAP7_75t_L \2/}' \
	  $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 1 \
	  || { echo "equivalence: no buffer drives $(EQUIVALENCE_ALTERED_PORT) in $<"; exit 1; }
	@echo "equivalence: $(EQUIVALENCE_ALTERED_PORT) is driven through an inverter in $@"

$(EQUIVALENCE_ALTERED_DIR)/inputs/reference.v: $(EQUIVALENCE_DIR)/inputs/reference.v
	@mkdir -p $(@D)
	@cp $< $<.boxes $(@D)/

equivalence-altered: $(EQUIVALENCE_ALTERED_DIR)/inputs/netlist.v $(EQUIVALENCE_ALTERED_DIR)/inputs/reference.v
	$(call equivalence_run,$(EQUIVALENCE_ALTERED_DIR))
