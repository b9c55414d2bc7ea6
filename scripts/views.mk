# Hand-off views of the layout that sign-off judges, and their read-back (included by the Makefile)

VIEWS_DIR ?= build/views
VIEWS_CHECK_DIR ?= build/views_check
FINAL_ODB = $(PNR_BUILD)/txs_eco.odb
FINAL_DEF = $(PNR_BUILD)/txs_eco.def
FINAL_GDS = $(PNR_BUILD)/results/asap7/txs/eco/6_final.gds
PYTHON_EXE ?= python3
VIEWS_CORNERS = ss ff

.PHONY: views views-check views-check-layout views-check-liberty views-check-netlist views-cases \
  $(addprefix views-check-liberty-,$(VIEWS_CORNERS))

views: $(VIEWS_DIR)/views.ok

# The ECO stage's recipe writes its GDS beside its database. Another layout named on the command
# line brings a rule of its own.
ifneq ($(origin FINAL_GDS),command line)
$(FINAL_GDS): $(FINAL_ODB) ;
endif

# view_session LOG,SETTINGS runs one session of the layout tool on the ECO stage's database
define view_session
	$(2) VIEW_DIR=$(VIEWS_DIR) VIEW_DB=$(FINAL_ODB) $(LAYOUT_CMD) scripts/write_views.tcl \
	  > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
endef

# The SPEF is kept once only where both corners' extractions agree; the layout tool's extraction
# takes the corner's libraries into account, so they usually differ a little. The manifest ties
# the views to the commit and the layout that they come from.
$(VIEWS_DIR)/views.ok: $(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS) $(FUNC_SDC) $(SHIFT_SDC) scripts/write_views.tcl scripts/views.mk
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS_DIR)/txs_views.sdc
	! grep -n 'set_driving_cell' $(VIEWS_DIR)/txs_views.sdc
	$(call view_session,SS,VIEW_CORNER=SS VIEW_SDC=$(VIEWS_DIR)/txs_views.sdc)
	$(call view_session,FF,VIEW_CORNER=FF VIEW_SDC=$(VIEWS_DIR)/txs_views.sdc)
	$(call view_session,func_sdc,VIEW_CORNER=SS VIEW_MODE=func VIEW_SDC=$(FUNC_SDC))
	$(call view_session,shift_sdc,VIEW_CORNER=SS VIEW_MODE=shift VIEW_SDC=$(SHIFT_SDC))
	cp $(FINAL_GDS) $(VIEWS_DIR)/txs.gds
	if cmp -s $(VIEWS_DIR)/txs_ss.spef $(VIEWS_DIR)/txs_ff.spef; then \
	  mv $(VIEWS_DIR)/txs_ss.spef $(VIEWS_DIR)/txs.spef; rm $(VIEWS_DIR)/txs_ff.spef; fi
	{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ', checkout with local changes')"; \
	  echo "layout $(FINAL_ODB)"; \
	  sha256sum $(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS); \
	  cd $(VIEWS_DIR) && sha256sum txs*; } > $(VIEWS_DIR)/MANIFEST
	touch $@

# read-back
# Ports that get no budget in the functional constraints: the clocks, the static test pins and
# the asynchronous resets, which are bounded by a maximum delay instead.
VIEWS_UNBUDGETED = core_clk ring_clk scan_clk test_mode scan_en core_rst_n ring_rst_n

views-check: views-check-layout views-check-liberty views-check-netlist

# check_layout LEF,GDS,LOG
check_layout = $(PYTHON_EXE) scripts/readback_layout.py --def $(FINAL_DEF) --lef $(1) --gds $(2) > $(3) 2>&1

views-check-layout: $(VIEWS_DIR)/views.ok
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(call check_layout,$(VIEWS_DIR)/txs.lef,$(VIEWS_DIR)/txs.gds,$(VIEWS_CHECK_DIR)/layout.log) \
	  || { grep '^VIEWS' $(VIEWS_CHECK_DIR)/layout.log | head -20; exit 1; }
	grep '^VIEWS' $(VIEWS_CHECK_DIR)/layout.log

# Each corner's view is timed in a top of two copies of the block, written for that corner.
views-check-liberty: $(addprefix views-check-liberty-,$(VIEWS_CORNERS))

# liberty_session CORNER,LIB,DIR
liberty_session = $(PYTHON) scripts/readback_top.py --netlist $(VIEWS_DIR)/txs.v --sdc $(VIEWS_DIR)/txs_func.sdc \
	  --clocks $(VIEWS_DIR)/txs_$(1).clocks --unbudgeted $(VIEWS_UNBUDGETED) \
	  --verilog $(3)/txs_pair.v --out-sdc $(3)/txs_pair.sdc > $(3)/sta.log 2>&1 && \
	READBACK_CORNER=$(shell echo $(1) | tr a-z A-Z) READBACK_LIB=$(2) READBACK_TOP=$(3)/txs_pair.v \
	  READBACK_SDC=$(3)/txs_pair.sdc sta -no_splash -exit scripts/readback_liberty.tcl >> $(3)/sta.log 2>&1

$(addprefix views-check-liberty-,$(VIEWS_CORNERS)): views-check-liberty-%: $(VIEWS_DIR)/views.ok
	@mkdir -p $(VIEWS_CHECK_DIR)/liberty_$*
	$(call liberty_session,$*,$(VIEWS_DIR)/txs_$*.lib,$(VIEWS_CHECK_DIR)/liberty_$*) \
	  || { grep -m 20 '^LIBERTY\|rror\|^readback' $(VIEWS_CHECK_DIR)/liberty_$*/sta.log; \
	       echo "$@: FAIL, log $(VIEWS_CHECK_DIR)/liberty_$*/sta.log"; exit 1; }
	@echo "$@:"; grep '^LIBERTY\|^readback' $(VIEWS_CHECK_DIR)/liberty_$*/sta.log

# The view netlist in the four-state simulator with the bench's short run, on the kit's cell
# models as the scan and reset checks use them.
VIEWS_SIM_CELLS = $(VIEWS_CHECK_DIR)/cells/kit_cells.v
CHECK_DESIGN ?= design.json
VIEWS_BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))')
VIEWS_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(CHECK_DESIGN)"))["clocks"][0]["period_ns"])')
VIEWS_SIM_TEST = +test=short +seed=1 +period_ns=$(VIEWS_PERIOD_NS)

# netlist_list NETLIST,LIST
netlist_list = printf '%s\n' "-v $(VIEWS_SIM_CELLS)" $(CHECK_PACKAGE) $(CHECK_MACRO_MODELS) $(1) $(VIEWS_BENCH_FILES) > $(2)

$(VIEWS_SIM_CELLS): scripts/checks.mk
	$(MAKE) --no-print-directory -f scripts/checks.mk CHECKS_DIR=$(@D) $@

views-check-netlist: $(VIEWS_DIR)/views.ok $(VIEWS_SIM_CELLS)
	@mkdir -p $(VIEWS_CHECK_DIR)/netlist
	$(call netlist_list,$(VIEWS_DIR)/txs.v,$(VIEWS_CHECK_DIR)/netlist/files.f)
	scripts/sim_check.sh views-check-netlist BENCH $(VIEWS_CHECK_DIR)/netlist/sim.log -- \
	  $(call SIM_BENCH,$(VIEWS_CHECK_DIR)/netlist/files.f,txs_tb,1ns/1ps) $(VIEWS_SIM_TEST)

# broken views
# Each case in tests/cases breaks a copy of one view, and its read-back must fail with the text
# of the case's expect line.
VIEWS_CASE_DIR = $(VIEWS_CHECK_DIR)/cases
case_expect = $$(sed -n 's/^\# expect: //p' $(1))

# must_fail NAME,LOG,EXPECT,COMMAND
define must_fail
	if $(4); then echo "$(1): the broken view passed"; exit 1; fi; \
	if grep -qF -- "$(3)" $(2); then echo "$(1): fails as it must"; grep -m 1 -F -- "$(3)" $(2) | sed 's/^/  /'; \
	else echo "$(1): failed, but without '$(3)'; log $(2)"; exit 1; fi
endef

views-cases: $(VIEWS_DIR)/views.ok $(VIEWS_SIM_CELLS)
	@for kind in lef gds lib netlist; do \
	  ls tests/cases/views_$${kind}_* > /dev/null 2>&1 || { echo "views-cases: no $$kind case in tests/cases"; exit 1; }; done
	rm -rf $(VIEWS_CASE_DIR)
	for case in $(wildcard tests/cases/views_lef_*.sed); do \
	  out=$(VIEWS_CASE_DIR)/$$(basename $$case .sed); mkdir -p $$out; \
	  sed -f $$case $(VIEWS_DIR)/txs.lef > $$out/txs.lef; \
	  $(call must_fail,$$case,$$out/layout.log,$(call case_expect,$$case),\
	    $(call check_layout,$$out/txs.lef,$(VIEWS_DIR)/txs.gds,$$out/layout.log)); \
	done
	for case in $(wildcard tests/cases/views_gds_*.py); do \
	  out=$(VIEWS_CASE_DIR)/$$(basename $$case .py); mkdir -p $$out; \
	  $(PYTHON_EXE) $$case $(VIEWS_DIR)/txs.gds $$out/txs.gds; \
	  $(call must_fail,$$case,$$out/layout.log,$(call case_expect,$$case),\
	    $(call check_layout,$(VIEWS_DIR)/txs.lef,$$out/txs.gds,$$out/layout.log)); \
	done
	for case in $(wildcard tests/cases/views_lib_*.sed); do \
	  out=$(VIEWS_CASE_DIR)/$$(basename $$case .sed); mkdir -p $$out; \
	  sed -f $$case $(VIEWS_DIR)/txs_ss.lib > $$out/txs_ss.lib; \
	  $(call must_fail,$$case,$$out/sta.log,$(call case_expect,$$case),\
	    { $(call liberty_session,ss,$$out/txs_ss.lib,$$out); }); \
	done
	for case in $(wildcard tests/cases/views_netlist_*.sed); do \
	  out=$(VIEWS_CASE_DIR)/$$(basename $$case .sed); mkdir -p $$out; \
	  sed -f $$case $(VIEWS_DIR)/txs.v > $$out/txs.v; \
	  $(call netlist_list,$$out/txs.v,$$out/files.f); \
	  $(call must_fail,$$case,$$out/sim.log,$(call case_expect,$$case),\
	    $(call SIM_BENCH,$$out/files.f,txs_tb,1ns/1ps) $(VIEWS_SIM_TEST) > $$out/sim.log 2>&1); \
	done
