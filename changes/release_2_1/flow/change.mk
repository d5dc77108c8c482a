# Metal-only change of release 2.1

# The change script edits the routed database of release 2.0 and writes its result as the fill stage of the
# flow variant eco, whose final report and GDS merge then run as for 2.0.
ECO_DIR := $(BUILD)/eco
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_DEF := $(ECO_LAYOUT)/mctnr.def
ECO_GDS := $(ECO_LAYOUT)/mctnr.gds
ECO_ODB := $(ECO_LAYOUT)/mctnr.odb
ECO_PICTURE := $(ECO_LAYOUT)/mctnr.png
ECO_RESULTS := $(BUILD)/flow/results/asap7/mctnr/eco
ECO_REPORTS := $(BUILD)/flow/reports/asap7/mctnr/eco
ECO_LOGS := $(BUILD)/flow/logs/asap7/mctnr/eco

.PHONY: eco change-picture

eco: $(ECO_DEF) $(ECO_GDS) $(ECO_ODB) $(ECO_PICTURE)

$(BUILD)/stamps/eco.sha256: $(FINAL_DEF) flow/metal_change.tcl flow/routed_repair.tcl flow/config.mk tools/tools.mk FORCE
	$(call stamp,$(FLOW_RESULTS)/6_final.odb)

$(ECO_DEF) $(ECO_GDS) $(ECO_ODB) &: $(BUILD)/stamps/eco.sha256
	@mkdir -p $(ECO_LAYOUT)
	@test -s $(FLOW_RESULTS)/6_final.odb || { echo "eco: no final database of release 2.0, run make final"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_DEF) $(ECO_GDS) $(ECO_ODB)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ECO_RESULTS=$(abspath $(ECO_RESULTS)) ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_change.tcl RUN_LOG_NAME_STEM=7_change \
	  2>&1 | tee $(ECO_LAYOUT)/change.log
	test -s $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_*.gds
	$(FLOW) FLOW_VARIANT=eco do-6_report do-gds 2>&1 | tee $(ECO_LAYOUT)/final.log
	test -s $(ECO_RESULTS)/6_final.gds
	DB_FILE=$(ECO_RESULTS)/6_final.odb DEF_FILE=$(ECO_DEF) $(LAYOUT) -exit flow/write_def.tcl > $(ECO_LAYOUT)/write_def.log 2>&1
	cp $(ECO_RESULTS)/6_final.gds $(ECO_GDS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_ODB)

$(ECO_PICTURE): $(ECO_DEF) scripts/layout_picture.py
	rm -f $@
	$(DRAW_PICTURE) --def $(ECO_DEF) --out $@ 2>&1 | tee $(@D)/picture.log
	@test -s $@

# Picture of the change for the documents
# The cells around the change with its rerouted nets by layer, the used spares in red and the cells whose
# pins moved in blue. make change-picture writes it into doc/images from the change's DEF.
change-picture: $(ECO_DEF) $(FINAL_DEF) scripts/change_picture.py
	$(PYTHON) scripts/change_picture.py --def $(ECO_DEF) --start $(FINAL_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --out doc/images/mctnr_change.png
