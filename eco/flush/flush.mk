# Release 1.1: the bounded flush, as a patch on release 1.0's sources and a functional ECO on its
# released database. The frozen sources stay as they are; the patches apply to copies.

FLUSH_BUILD ?= build/flush
FLUSH_RTL_PATCH = eco/flush/rtl.patch
FLUSH_BENCH_PATCH = eco/flush/bench.patch
FLUSH_SOURCES = design.json $(shell git ls-files rtl tb 2>/dev/null || find rtl tb -type f)

# Copies: src is release 1.1 (both patches), base is release 1.0's RTL with the new bench
# COPY_SOURCES DEST,PATCHES
define copy_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb design.json $(1)/
	for patch in $(2); do patch -d $(1) -p1 -s --no-backup-if-mismatch < $$patch; done
	$(PYTHON) eco/flush/rebase_design.py $(1)/design.json $(1)
endef

$(FLUSH_BUILD)/src/design.json: $(FLUSH_SOURCES) $(FLUSH_RTL_PATCH) $(FLUSH_BENCH_PATCH) eco/flush/rebase_design.py
	$(call copy_sources,$(FLUSH_BUILD)/src,$(FLUSH_RTL_PATCH) $(FLUSH_BENCH_PATCH))

$(FLUSH_BUILD)/base/design.json: $(FLUSH_SOURCES) $(FLUSH_BENCH_PATCH) eco/flush/rebase_design.py
	$(call copy_sources,$(FLUSH_BUILD)/base,$(FLUSH_BENCH_PATCH))

.PHONY: flush-src flush-bench
flush-src: $(FLUSH_BUILD)/src/design.json $(FLUSH_BUILD)/base/design.json

# The patched design's bench, every run in both simulators
flush-bench: $(FLUSH_BUILD)/src/design.json
	$(MAKE) --no-print-directory -f tb/bench.mk DESIGN=$< BENCH_OUT=$(FLUSH_BUILD)/tb THREADS=$(THREADS)

# Synthesis of the patched RTL, as release 1.0's
FLUSH_SYNTH_DIR = $(FLUSH_BUILD)/syn
FLUSH_NETLIST = $(FLUSH_SYNTH_DIR)/$(TOP).v
flush_files = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

$(FLUSH_NETLIST): $(FLUSH_BUILD)/src/design.json $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
	rm -rf $(FLUSH_SYNTH_DIR)/run
	mkdir -p $(FLUSH_SYNTH_DIR)/run
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_CMD) $(FLUSH_SYNTH_DIR)/run $(TOP) $(FUNC_SDC) $(call flush_files,$<) > $(FLUSH_SYNTH_DIR)/run/synth.log 2>&1 \
	  || { tail -30 $(FLUSH_SYNTH_DIR)/run/synth.log; exit 1; }
	cp $(FLUSH_SYNTH_DIR)/run/summary.txt $(FLUSH_SYNTH_DIR)/summary.txt
	mv $(FLUSH_SYNTH_DIR)/run/$(TOP).v $@

# Target netlist: the new netlist with the released layout's scan chains and gate clones
FLUSH_START_ODB = $(PNR_BUILD)/txs_eco.odb
FLUSH_START_DEF = $(PNR_BUILD)/txs_eco.def
$(FLUSH_BUILD)/links.tsv: $(FLUSH_START_ODB) eco/flush/layout_links.tcl
	LINKS_DB=$(FLUSH_START_ODB) LINKS_OUT=$@ $(LAYOUT_CMD) eco/flush/layout_links.tcl > $(FLUSH_BUILD)/links.log 2>&1 \
	  || { tail -5 $(FLUSH_BUILD)/links.log; exit 1; }

$(FLUSH_BUILD)/target.v: $(FLUSH_NETLIST) $(FLUSH_BUILD)/links.tsv eco/flush/target_netlist.tcl flow/corner_libs.tcl
	TARGET_SYNTH=$(FLUSH_NETLIST) TARGET_LINKS=$(FLUSH_BUILD)/links.tsv TARGET_OUT=$@ \
	  TARGET_NEW=$(FLUSH_BUILD)/new_flops.tsv \
	  $(LAYOUT_CMD) eco/flush/target_netlist.tcl > $(FLUSH_BUILD)/target.log 2>&1 \
	  || { tail -5 $(FLUSH_BUILD)/target.log; exit 1; }

# The functional ECO on the released ECO stage, a flow variant of its own
FLUSH_RESULTS = $(PNR_BUILD)/results/asap7/txs/flush
# setup slack in ps that the netlist change aims for where it cost slack
FLUSH_SETUP_MARGIN ?= 45

.PHONY: flush-eco
flush-eco: $(PNR_BUILD)/txs_flush.def

$(PNR_BUILD)/txs_flush.odb: $(FLUSH_START_ODB) $(FLUSH_BUILD)/target.v eco/flush/flush_eco.tcl $(ECO_NETLIST_HOOK)
	rm -rf $(FLUSH_RESULTS) $(PNR_BUILD)/logs/asap7/txs/flush $(PNR_BUILD)/reports/asap7/txs/flush
	mkdir -p $(FLUSH_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(FLUSH_RESULTS)/flush_in.odb
	for name in flush_in 6_1_fill 6_final; do cp $(ECO_RESULTS)/6_final.sdc $(FLUSH_RESULTS)/$$name.sdc; done
	FLUSH_LINKS=$(abspath $(FLUSH_BUILD)/links.tsv) FLUSH_NEW_FLOPS=$(abspath $(FLUSH_BUILD)/new_flops.tsv) \
	  FLUSH_TARGET=$(abspath $(FLUSH_BUILD)/target.v) FLUSH_SETUP_MARGIN=$(FLUSH_SETUP_MARGIN) FLUSH_NETLIST_HOOK=$(abspath $(ECO_NETLIST_HOOK)) \
	  $(PNR_ORFS) FLOW_VARIANT=flush run RUN_SCRIPT=$(abspath eco/flush/flush_eco.tcl) RUN_LOG_NAME_STEM=6_0_flush
	$(PNR_ORFS) FLOW_VARIANT=flush do-6_report do-gds
	cp $(FLUSH_RESULTS)/6_final.odb $@

# The ECO stage's recipe writes its GDS beside its database.
FLUSH_GDS = $(FLUSH_RESULTS)/6_final.gds
$(FLUSH_GDS): $(PNR_BUILD)/txs_flush.odb ;

# Equivalence of the patch's synthesized netlist with the patched RTL, scan held off. Sign-off
# compares the ECO's routed netlist with both (its equiv and rtl checks). Our own comparison of a
# routed netlist, with gate clones and trees, found no answer within 19 minutes on a trial ECO.
FLUSH_EQUIV_DIR = $(FLUSH_BUILD)/equiv

.PHONY: flush-equiv
flush-equiv: $(FLUSH_EQUIV_DIR)/equiv.ok

$(FLUSH_EQUIV_DIR)/equiv.ok: $(FLUSH_NETLIST) $(EQUIV_CMD)
	EQUIV_HINTS=$(FLUSH_SYNTH_DIR)/run/stages $(EQUIV_CMD) $(FLUSH_EQUIV_DIR) $(TOP) $< \
	  $(call flush_files,$(FLUSH_BUILD)/src/design.json)
	touch $@

# Frozen table of the ECO's sign-off: what the ECO added, removed or moved, from its report
FLUSH_FROZEN = signoff/txs_flush_frozen.toml

$(FLUSH_BUILD)/frozen.toml: $(PNR_BUILD)/txs_flush.odb eco/flush/frozen_table.py
	$(PYTHON) eco/flush/frozen_table.py --report $(PNR_BUILD)/reports/asap7/txs/flush/flush_eco.rpt \
	  --new-flops $(FLUSH_BUILD)/new_flops.tsv --start $(FLUSH_START_DEF) --out $@

# The committed table must be the one that this ECO gives.
.PHONY: flush-frozen
flush-frozen: $(FLUSH_BUILD)/frozen.toml
	diff -u $(FLUSH_FROZEN) $< || { echo "flush-frozen: $(FLUSH_FROZEN) is not this ECO's; copy $< over it"; exit 1; }

# own checks on the ECO's layout
include eco/flush/checks.mk

# Release 1.0's RTL with release 1.1's bench: the flush bound must fail there, every other run pass
FLUSH_BASE_BENCH = $(FLUSH_BUILD)/tb_base

.PHONY: flush-bench-base
flush-bench-base: $(FLUSH_BUILD)/base/design.json eco/flush/base_expect.py
	-$(MAKE) --no-print-directory -f tb/bench.mk verilator DESIGN=$< BENCH_OUT=$(FLUSH_BASE_BENCH) THREADS=$(THREADS)
	$(PYTHON) eco/flush/base_expect.py $< $(FLUSH_BASE_BENCH)/verilator test=flush_bound "was not empty"
