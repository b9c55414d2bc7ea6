# Scan shift simulation and four-state reset check, from the project's root
# make -f scripts/checks.mk [scan-shift | reset-x | reset-x-netlist | checks]

ifndef SIM_BENCH
include tools/tools.mk
.DEFAULT_GOAL := checks
endif

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
PNR_BUILD ?= build/pnr
CHECKS_DIR ?= build/checks

# The layout under test (the ECO stage's, which sign-off judges) and its chain file
CHECK_DB ?= $(PNR_BUILD)/txs_eco.odb
CHECK_CHAINS ?= $(PNR_BUILD)/scan_chains.tsv
CHECK_NETLIST = $(CHECKS_DIR)/netlist/txs.v

# The design file names the RTL and the macro models; a patched copy (an ECO's) may stand in.
CHECK_DESIGN ?= design.json
design_list = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(CHECK_DESIGN)")); print(" ".join($(1)))')
CHECK_RTL := $(call design_list,d["files"])
CHECK_MACRO_MODELS := $(call design_list,[m["model"] for m in d["macros"] if m.get("model")])
CHECK_PACKAGE := $(filter %_pkg.sv,$(CHECK_RTL))

# kit cell models
# The platform models only the RVT cells, so the LVT and SLVT ones are copies with the
# suffix changed. All three share one file that holds the primitives once, because the
# simulator did not find the primitives of a second library file.
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(CHECKS_DIR)/kit_cells.v

$(KIT_MODELS): scripts/checks.mk
	@mkdir -p $(@D)
	{ cat $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v; \
	  for vt in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' \
	      $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v; \
	  done; } > $@.new
	mv $@.new $@

.PHONY: checks scan-shift scan-shift-case reset-x reset-x-netlist reset-x-case check-netlist

checks: scan-shift scan-shift-case reset-x reset-x-netlist reset-x-case

# Netlist of the layout, written afresh on every run so that it always matches CHECK_DB.
# CHECK_DB may also name a netlist (.v), such as the synthesis result.
check-netlist:
	@test -f $(CHECK_DB) || { echo "check-netlist: no layout database or netlist $(CHECK_DB)"; exit 1; }
	@mkdir -p $(dir $(CHECK_NETLIST))
	$(if $(filter %.v,$(CHECK_DB)),cp $(CHECK_DB) $(CHECK_NETLIST),\
	NETLIST_DB=$(CHECK_DB) NETLIST_OUT=$(CHECK_NETLIST) $(LAYOUT_CMD) scripts/write_netlist.tcl \
	  > $(CHECKS_DIR)/netlist/write.log 2>&1 || { tail -5 $(CHECKS_DIR)/netlist/write.log; exit 1; })

# scan shift
# scan_bench DIR,NETLIST,CHAINS writes the testbench and its file list
define scan_bench
	rm -rf $(1)
	$(PYTHON) scripts/scan_shift.py --netlist $(2) --chains $(3) --out $(1)
	printf '%s\n' "-v $(KIT_MODELS)" $(CHECK_MACRO_MODELS) $(2) $(1)/scan_shift_tb.sv > $(1)/files.f
endef

scan-shift: check-netlist $(KIT_MODELS)
	@test -f $(CHECK_CHAINS) || { echo "scan-shift: no chain file $(CHECK_CHAINS)"; exit 1; }
	$(call scan_bench,$(CHECKS_DIR)/scan,$(CHECK_NETLIST),$(CHECK_CHAINS))
	scripts/sim_check.sh scan-shift SCAN $(CHECKS_DIR)/scan/sim.log -- \
	  $(call SIM_BENCH,$(CHECKS_DIR)/scan/files.f,scan_shift_tb,1ns/1ps)

# Each case breaks a copy of the netlist or of the chain file, and the shift must fail.
SCAN_CASES ?= $(wildcard tests/cases/scan_chain_*.txt)

scan-shift-case: check-netlist $(KIT_MODELS)
	@test -n "$(SCAN_CASES)" || { echo "scan-shift-case: no cases in tests/cases"; exit 1; }
	@test -f $(CHECK_CHAINS) || { echo "scan-shift-case: no chain file $(CHECK_CHAINS)"; exit 1; }
	for case in $(SCAN_CASES); do \
	  out=$(CHECKS_DIR)/scan_case/$$(basename $$case .txt); \
	  rm -rf $$out; \
	  $(PYTHON) scripts/scan_case.py --case $$case --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    --out $$out/input || exit 1; \
	  $(PYTHON) scripts/scan_shift.py --netlist $$out/input/netlist.v --chains $$out/input/scan_chains.tsv \
	    --out $$out || exit 1; \
	  printf '%s\n' "-v $(KIT_MODELS)" $(CHECK_MACRO_MODELS) $$out/input/netlist.v $$out/scan_shift_tb.sv \
	    > $$out/files.f; \
	  scripts/sim_check.sh "scan-shift-case $$(basename $$case .txt)" SCAN $$out/sim.log \
	    --expect-fail "$$(sed -n 's/^expect //p' $$case)" -- \
	    $(call SIM_BENCH,$$out/files.f,scan_shift_tb,1ns/1ps) || exit 1; \
	done

# four-state reset
# Both resets run at their minimum length from an unknown start, at several phases of the
# pins against the clocks.
RESET_PHASES_PS ?= 0 370 820
RESET_BENCH = scripts/reset_x_tb.sv

# reset_runs NAME,FILE_LIST runs every phase and fails if one of them fails
define reset_runs
	failed=0; \
	for phase in $(RESET_PHASES_PS); do \
	  scripts/sim_check.sh "$(1), phase $$phase ps" RESET $(dir $(2))phase_$$phase.log -- \
	    $(call SIM_BENCH,$(2),reset_x_tb,1ns/1ps) +phase_ps=$$phase || failed=1; \
	done; \
	[ $$failed -eq 0 ]
endef

reset-x: $(KIT_MODELS)
	@mkdir -p $(CHECKS_DIR)/reset_rtl
	printf '%s\n' $(CHECK_RTL) $(CHECK_MACRO_MODELS) $(RESET_BENCH) > $(CHECKS_DIR)/reset_rtl/files.f
	$(call reset_runs,reset-x rtl,$(CHECKS_DIR)/reset_rtl/files.f)

reset-x-netlist: check-netlist $(KIT_MODELS)
	@mkdir -p $(CHECKS_DIR)/reset_netlist
	printf '%s\n' "-v $(KIT_MODELS)" $(CHECK_PACKAGE) $(CHECK_MACRO_MODELS) $(CHECK_NETLIST) $(RESET_BENCH) \
	  > $(CHECKS_DIR)/reset_netlist/files.f
	$(call reset_runs,reset-x netlist,$(CHECKS_DIR)/reset_netlist/files.f)

# An RTL copy with one reset term removed must fail. The case patches paths below RESET_CASE_ROOT,
# the design file's folder unless a release keeps its sources apart from it.
RESET_CASE = tests/cases/reset_x_framer.patch
RESET_CASE_DIR = $(CHECKS_DIR)/reset_case
RESET_CASE_ROOT ?= $(dir $(CHECK_DESIGN))

reset-x-case: $(KIT_MODELS)
	rm -rf $(RESET_CASE_DIR)
	mkdir -p $(RESET_CASE_DIR)
	cp --parents $(CHECK_RTL) $(CHECK_MACRO_MODELS) $(RESET_CASE_DIR)/
	patch -s -p1 -d $(RESET_CASE_DIR)/$(RESET_CASE_ROOT) < $(RESET_CASE) \
	  || { echo "reset-x-case: $(RESET_CASE) does not apply to the RTL"; exit 1; }
	printf '%s\n' $(addprefix $(RESET_CASE_DIR)/,$(CHECK_RTL) $(CHECK_MACRO_MODELS)) $(RESET_BENCH) \
	  > $(RESET_CASE_DIR)/files.f
	scripts/sim_check.sh "reset-x-case $(notdir $(RESET_CASE))" RESET $(RESET_CASE_DIR)/sim.log \
	  --expect-fail "RESET ERROR eg_sop is unknown" -- \
	  $(call SIM_BENCH,$(RESET_CASE_DIR)/files.f,reset_x_tb,1ns/1ps)
