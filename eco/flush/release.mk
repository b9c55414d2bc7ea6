# A release as a patch series on the frozen sources and a functional ECO on the routed database
# of the release before it. Each release's make file sets its own NAME_ variables (NAME_BUILD, the
# patch lists, the start database, DEF, results folder and chain file, the base run) and then
# evaluates $(call functional_eco,name,NAME) and $(call functional_eco_checks,name,NAME), which
# give the targets name-src, name-eco, name-frozen, name-equiv, name-bench-base and name-checks.

ECO_SOURCES = design.json $(shell git ls-files rtl tb 2>/dev/null || find rtl tb -type f)

# copy_sources DEST,PATCHES
define copy_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb design.json $(1)/
	for patch in $(2); do patch -d $(1) -p1 -s --no-backup-if-mismatch < $$patch; done
	$(PYTHON) eco/flush/rebase_design.py $(1)/design.json $(1)
endef

# design_files DESIGN lists a design file's RTL in a recipe
design_files = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# functional_eco NAME,PREFIX
define functional_eco

# Copies: src is the release, base is the release before it with the new bench
$$($(2)_BUILD)/src/design.json: $$(ECO_SOURCES) $$($(2)_SRC_PATCHES) eco/flush/rebase_design.py
	$$(call copy_sources,$$($(2)_BUILD)/src,$$($(2)_SRC_PATCHES))

$$($(2)_BUILD)/base/design.json: $$(ECO_SOURCES) $$($(2)_BASE_PATCHES) eco/flush/rebase_design.py
	$$(call copy_sources,$$($(2)_BUILD)/base,$$($(2)_BASE_PATCHES))

.PHONY: $(1)-src $(1)-bench $(1)-eco $(1)-equiv $(1)-frozen $(1)-bench-base
$(1)-src: $$($(2)_BUILD)/src/design.json $$($(2)_BUILD)/base/design.json

# The patched design's bench, every run in both simulators
$(1)-bench: $$($(2)_BUILD)/src/design.json
	$$(MAKE) --no-print-directory -f tb/bench.mk DESIGN=$$< BENCH_OUT=$$($(2)_BUILD)/tb THREADS=$$(THREADS)

# Synthesis of the patched RTL, as release 1.0's
$(2)_SYNTH_DIR = $$($(2)_BUILD)/syn
$(2)_NETLIST = $$($(2)_SYNTH_DIR)/$$(TOP).v

$$($(2)_NETLIST): $$($(2)_BUILD)/src/design.json $$(FUNC_SDC) $$(SYNTH_SCRIPT) tools/tools.mk
	rm -rf $$($(2)_SYNTH_DIR)/run
	mkdir -p $$($(2)_SYNTH_DIR)/run
	SYNTH_EFFORT=$$(SYNTH_EFFORT) SYNTH_THREADS=$$(THREADS) \
	  $$(SYNTH_CMD) $$($(2)_SYNTH_DIR)/run $$(TOP) $$(FUNC_SDC) $$(call design_files,$$<) > $$($(2)_SYNTH_DIR)/run/synth.log 2>&1 \
	  || { tail -30 $$($(2)_SYNTH_DIR)/run/synth.log; exit 1; }
	cp $$($(2)_SYNTH_DIR)/run/summary.txt $$($(2)_SYNTH_DIR)/summary.txt
	mv $$($(2)_SYNTH_DIR)/run/$$(TOP).v $$@

# Target netlist: the new netlist with the start layout's scan chains and gate clones, and the
# new registers with the chain that each joins
$(2)_NEW_FLOPS = $$($(2)_BUILD)/new_flops.tsv

$$($(2)_BUILD)/links.tsv: $$($(2)_START_ODB) eco/flush/layout_links.tcl
	LINKS_DB=$$($(2)_START_ODB) LINKS_OUT=$$@ $$(LAYOUT_CMD) eco/flush/layout_links.tcl > $$($(2)_BUILD)/links.log 2>&1 \
	  || { tail -5 $$($(2)_BUILD)/links.log; exit 1; }

$$($(2)_BUILD)/target.v: $$($(2)_NETLIST) $$($(2)_BUILD)/links.tsv eco/flush/target_netlist.tcl flow/corner_libs.tcl
	TARGET_SYNTH=$$($(2)_NETLIST) TARGET_LINKS=$$($(2)_BUILD)/links.tsv TARGET_OUT=$$@ \
	  TARGET_NEW=$$($(2)_NEW_FLOPS) \
	  $$(LAYOUT_CMD) eco/flush/target_netlist.tcl > $$($(2)_BUILD)/target.log 2>&1 \
	  || { tail -5 $$($(2)_BUILD)/target.log; exit 1; }

$$($(2)_NEW_FLOPS): $$($(2)_BUILD)/target.v ;

# The functional ECO on the start layout, a flow variant of its own
$(2)_RESULTS = $$(PNR_BUILD)/results/asap7/txs/$(1)
$(2)_ODB = $$(PNR_BUILD)/txs_$(1).odb
$(2)_DEF = $$(PNR_BUILD)/txs_$(1).def
$(2)_REPORT = $$(PNR_BUILD)/reports/asap7/txs/$(1)/$(1)_eco.rpt

$(1)-eco: $$($(2)_DEF) $$($(2)_START_DEF)

$$($(2)_ODB): $$($(2)_START_ODB) $$($(2)_BUILD)/target.v eco/flush/flush_eco.tcl $$(ECO_NETLIST_HOOK)
	rm -rf $$($(2)_RESULTS) $$(PNR_BUILD)/logs/asap7/txs/$(1) $$(PNR_BUILD)/reports/asap7/txs/$(1)
	mkdir -p $$($(2)_RESULTS)
	cp $$($(2)_START_RESULTS)/6_final.odb $$($(2)_RESULTS)/$(1)_in.odb
	for name in $(1)_in 6_1_fill 6_final; do cp $$($(2)_START_RESULTS)/6_final.sdc $$($(2)_RESULTS)/$$$$name.sdc; done
	ECO_NAME=$(1) FLUSH_LINKS=$$(abspath $$($(2)_BUILD)/links.tsv) FLUSH_NEW_FLOPS=$$(abspath $$($(2)_NEW_FLOPS)) \
	  FLUSH_TARGET=$$(abspath $$($(2)_BUILD)/target.v) FLUSH_SETUP_MARGIN=$$($(2)_SETUP_MARGIN) \
	  FLUSH_NETLIST_HOOK=$$(abspath $$(ECO_NETLIST_HOOK)) \
	  $$(PNR_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$$(abspath eco/flush/flush_eco.tcl) RUN_LOG_NAME_STEM=6_0_$(1)
	$$(PNR_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
	cp $$($(2)_RESULTS)/6_final.odb $$@

# The ECO stage's recipe writes its GDS beside its database.
$(2)_GDS = $$($(2)_RESULTS)/6_final.gds
$$($(2)_GDS): $$($(2)_ODB) ;

# Equivalence of the patch's synthesized netlist with the patched RTL, scan held off. Sign-off
# compares the ECO's routed netlist with both (its equiv and rtl checks). Our own comparison of a
# routed netlist, with gate clones and trees, found no answer within 19 minutes on a trial ECO.
$(2)_EQUIV_DIR = $$($(2)_BUILD)/equiv

$(1)-equiv: $$($(2)_EQUIV_DIR)/equiv.ok

$$($(2)_EQUIV_DIR)/equiv.ok: $$($(2)_NETLIST) $$(EQUIV_CMD)
	EQUIV_HINTS=$$($(2)_SYNTH_DIR)/run/stages $$(EQUIV_CMD) $$($(2)_EQUIV_DIR) $$(TOP) $$< \
	  $$(call design_files,$$($(2)_BUILD)/src/design.json)
	touch $$@

# Frozen table of the ECO's sign-off: what the ECO added, removed, resized or moved, from its
# report. The committed table must be the one that this ECO gives.
$$($(2)_BUILD)/frozen.toml: $$($(2)_ODB) eco/flush/frozen_table.py
	$$(PYTHON) eco/flush/frozen_table.py --report $$($(2)_REPORT) \
	  --new-flops $$($(2)_NEW_FLOPS) --start $$($(2)_START_DEF) --out $$@ $$($(2)_FROZEN_OPTIONS)

$(1)-frozen: $$($(2)_BUILD)/frozen.toml
	diff -u $$($(2)_FROZEN) $$< || { echo "$(1)-frozen: $$($(2)_FROZEN) is not this ECO's; copy $$< over it"; exit 1; }

# The release before's RTL with this release's bench: the named run must fail with its message,
# every other run pass
$(2)_BASE_BENCH = $$($(2)_BUILD)/tb_base

$(1)-bench-base: $$($(2)_BUILD)/base/design.json eco/flush/base_expect.py
	@test -n "$$($(2)_BASE_RUN)" -a -n "$$($(2)_BASE_MESSAGE)" \
	  || { echo "$(1)-bench-base: $(2)_BASE_RUN and $(2)_BASE_MESSAGE name no failing run"; exit 1; }
	-$$(MAKE) --no-print-directory -f tb/bench.mk verilator DESIGN=$$< BENCH_OUT=$$($(2)_BASE_BENCH) THREADS=$$(THREADS)
	$$(PYTHON) eco/flush/base_expect.py $$< $$($(2)_BASE_BENCH)/verilator $$($(2)_BASE_RUN) "$$($(2)_BASE_MESSAGE)" \
	  "$$($(2)_BASE_NAME)"
endef
