# Bench runs in Verilator and in the four-state simulator, from the project's root
# make -f tb/bench.mk [verilator | four-state]

include tools/tools.mk
.DEFAULT_GOAL := all

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
DESIGN ?= design.json
BENCH_OUT ?= build/tb

design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print($(1))')
RTL_FILES := $(call design_field," ".join(d["files"] + [m["model"] for m in d["macros"] if m.get("model")]))
BENCH_FILES := $(call design_field," ".join(d["bench"]["files"]))
BENCH_TOP := $(call design_field,d["bench"]["top"])

TIMESCALE := $(call design_field,d["bench"].get("timescale") or "1ns/1ps")

# The clock gate probe binds into the design, so it is ours and not the sign-off bench's;
# +gate_check makes every run fail when the probe finds no gate.
GATE_PROBE ?= tb/txs_gate_probe.sv
export BENCH_PLUSARGS := $(if $(GATE_PROBE),+gate_check)

.PHONY: all verilator four-state bench-cases gate-assert-cases reset-random

all: verilator four-state

# Verilator, as the sign-off runs it but with the gate probe; the kit's cell models stand behind
# the wrappers' cells
$(BENCH_OUT)/verilator/$(BENCH_TOP): tb/bench.mk $(DESIGN) $(RTL_FILES) $(BENCH_FILES) $(GATE_PROBE)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale $(TIMESCALE) -Wno-fatal --top-module $(BENCH_TOP) \
	  -j $(THREADS) -Mdir $(BENCH_OUT)/verilator/obj -o ../$(BENCH_TOP) $(RTL_FILES) $(BENCH_FILES) $(GATE_PROBE) $(SIM_CELLS) \
	  > $(BENCH_OUT)/verilator/build.log 2>&1 || { tail -n 30 $(BENCH_OUT)/verilator/build.log; exit 1; }

verilator: $(BENCH_OUT)/verilator/$(BENCH_TOP)
	BENCH_OUT=$(BENCH_OUT) tb/run_bench.sh verilator $(DESIGN) $<

# The four-state simulator's command comes from the tool bindings:
# SIM_BENCH takes a file list, the top and the timescale.
$(BENCH_OUT)/files.f: $(DESIGN) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(BENCH_FILES) $(GATE_PROBE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

four-state: $(BENCH_OUT)/files.f
	$(if $(SIM_BENCH),,$(error SIM_BENCH, the four-state simulator's bench command, is not set in tools/tools.mk))
	BENCH_OUT=$(BENCH_OUT) tb/run_bench.sh four-state $(DESIGN) $(call SIM_BENCH,$<,$(BENCH_TOP),$(TIMESCALE))

.PHONY: FORCE
FORCE:

# RTL copies that the bench must fail on, one patch each in tests/cases
BENCH_CASES ?= $(wildcard tests/cases/bench_*.patch)

bench-cases:
	tb/run_cases.sh $(DESIGN) $(BENCH_OUT)/cases $(BENCH_CASES)

# The clock gate cases again without the probe: every run must fail on the RTL's own idle gate assertion
GATE_CASES ?= $(wildcard tests/cases/bench_gate_*.patch)

gate-assert-cases:
	CASE_MODE=assert tb/run_cases.sh $(DESIGN) $(BENCH_OUT)/gate_cases $(GATE_CASES)

# Each reset from a random start state, in both simulators: Verilator draws every variable at random,
# the four-state simulator every flop of the design, in two states.
RANDOM_SEEDS ?= 1 2 3
RANDOM_ORDERS = core ring both
DESIGN_TOP := $(call design_field,d["top"])

reset-random: $(BENCH_OUT)/verilator/$(BENCH_TOP) $(BENCH_OUT)/files.f
	@failed=0; \
	runs=; \
	for seed in $(RANDOM_SEEDS); do for order in $(RANDOM_ORDERS); do \
	  runs="$$runs+test=reset_random +order=$$order +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed"$$'\n'; \
	done; done; \
	BENCH_OUT=$(BENCH_OUT) BENCH_RUNS="$${runs%$$'\n'}" tb/run_bench.sh verilator-random $(DESIGN) $< || failed=1; \
	for seed in $(RANDOM_SEEDS); do \
	  runs=; \
	  for order in $(RANDOM_ORDERS); do runs="$$runs+test=reset_random +order=$$order +seed=$$seed"$$'\n'; done; \
	  BENCH_OUT=$(BENCH_OUT) BENCH_RUNS="$${runs%$$'\n'}" tb/run_bench.sh four-state-random-$$seed $(DESIGN) \
	    $(call SIM_BENCH,$(BENCH_OUT)/files.f,$(BENCH_TOP),$(TIMESCALE)) \
	    $(call SIM_RANDOM_START,$$seed,$(DESIGN_TOP)) || failed=1; \
	done; \
	[ $$failed -eq 0 ]
