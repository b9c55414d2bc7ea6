# Release 1.7: release 1.2's function with five defects mended, in both speed grades. Release 1.6's
# four mends are a patch on release 1.2's sources, and release 1.7's mend of the pool's closed cycle
# a patch on those, each with a bench patch of its own. Each grade runs the whole flow in a make of
# its own, with its folders under build/, and is then closed by release 1.3's and 1.4's physical
# steps on its own routed layout, as release 1.5 was.

REPAIR_BUILD = build/repair
REPAIR_RTL_PATCH = repair/rtl.patch
REPAIR_BENCH_PATCH = repair/bench.patch
REPAIR_POOL_PATCH = repair/pool.patch
REPAIR_POOL_BENCH_PATCH = repair/pool_bench.patch
REPAIR_SRC_PATCHES = $(REFILL_SRC_PATCHES) $(REPAIR_RTL_PATCH) $(REPAIR_BENCH_PATCH) $(REPAIR_POOL_PATCH) \
  $(REPAIR_POOL_BENCH_PATCH)
REPAIR_BASE_PATCHES = $(REFILL_SRC_PATCHES) $(REPAIR_BENCH_PATCH) $(REPAIR_POOL_BENCH_PATCH)
REPAIR_DESIGN = $(REPAIR_BUILD)/src/design.json

# sources
# src is the release; base is release 1.2 with the release's bench, on which each case of release
# 1.6 must fail
$(REPAIR_DESIGN): $(ECO_SOURCES) $(REPAIR_SRC_PATCHES) eco/flush/rebase_design.py
	$(call copy_sources,$(REPAIR_BUILD)/src,$(REPAIR_SRC_PATCHES))

$(REPAIR_BUILD)/base/design.json: $(ECO_SOURCES) $(REPAIR_BASE_PATCHES) eco/flush/rebase_design.py
	$(call copy_sources,$(REPAIR_BUILD)/base,$(REPAIR_BASE_PATCHES))

.PHONY: repair-src repair-bench repair-bench-base

# every run of the release's bench in both simulators
repair-bench: $(REPAIR_DESIGN)
	$(MAKE) --no-print-directory -f tb/bench.mk DESIGN=$< BENCH_OUT=$(REPAIR_BUILD)/tb THREADS=$(THREADS)

# Release 1.2's RTL with the release's bench: each run named in the list must fail with its
# message, and every other run pass.
REPAIR_BASE_EXPECT = repair/base_runs.tsv

# A table with a message that no log holds must fail.
REPAIR_BASE_CASE = tests/cases/repair_base_lost_message.tsv

repair-bench-base: $(REPAIR_BUILD)/base/design.json repair/base_expect.py $(REPAIR_BASE_EXPECT) $(REPAIR_BASE_CASE)
	-$(MAKE) --no-print-directory -f tb/bench.mk verilator DESIGN=$< BENCH_OUT=$(REPAIR_BUILD)/tb_base THREADS=$(THREADS)
	$(PYTHON) repair/base_expect.py $< $(REPAIR_BUILD)/tb_base/verilator $(REPAIR_BASE_EXPECT)
	@status=0; $(PYTHON) repair/base_expect.py $< $(REPAIR_BUILD)/tb_base/verilator $(REPAIR_BASE_CASE) \
	  > $(REPAIR_BUILD)/tb_base/case.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "lacks the" $(REPAIR_BUILD)/tb_base/case.log; then \
	  echo "repair-bench-base: $(REPAIR_BASE_CASE) fails, as it must: $$(grep -m1 'lacks the' $(REPAIR_BUILD)/tb_base/case.log)"; \
	else echo "repair-bench-base: exit $$status on $(REPAIR_BASE_CASE)"; cat $(REPAIR_BUILD)/tb_base/case.log; exit 1; fi

# The request that the ring node powered up with, from the simulator's random start: the staggered
# resets from each start below, where the node's request flop comes up high outside its request
# state with a write to a register that holds configuration (a sweep of seeds 1 to 400,000 on
# release 1.2 found these 15). Every run must pass on the release and fail on release 1.2's RTL.
# The starts follow the names of the node's registers, which the release keeps.
REPAIR_RESET_SEEDS = 25853 100341 105698 137731 160660 173972 190221 199354 242902 248718 258096 264025 \
  293496 301564 384524

.PHONY: repair-reset

repair-reset: $(REPAIR_DESIGN) $(REPAIR_BUILD)/base/design.json
	$(MAKE) --no-print-directory -f tb/bench.mk reset-random DESIGN=$(REPAIR_DESIGN) BENCH_OUT=$(REPAIR_BUILD)/tb_reset \
	  THREADS=$(THREADS) RANDOM_ORDERS=staggered RANDOM_SEEDS="$(REPAIR_RESET_SEEDS)"
	-$(MAKE) --no-print-directory -f tb/bench.mk reset-random DESIGN=$(REPAIR_BUILD)/base/design.json \
	  BENCH_OUT=$(REPAIR_BUILD)/tb_reset_base THREADS=$(THREADS) RANDOM_ORDERS=staggered RANDOM_SEEDS="$(REPAIR_RESET_SEEDS)" \
	  > $(REPAIR_BUILD)/tb_reset_base.log 2>&1
	@failed=$$(grep -c '^test=reset_random,order=staggered,.*verilator+seed.* FAIL ' $(REPAIR_BUILD)/tb_reset_base.log || true); \
	expected=$$(echo $(REPAIR_RESET_SEEDS) | wc -w); \
	if [ "$$failed" -eq "$$expected" ]; then \
	  echo "repair-reset: every one of the $$expected starts fails on release 1.2's RTL, as it must"; \
	else echo "repair-reset: $$failed of $$expected starts fail on release 1.2's RTL"; exit 1; fi

# grades
# The SLVT cells go back to LVT wherever 30 ps of setup slack remain, 10 ps over the margin to
# which the pads step mends setup, since the router's repair sizes paths that met as well. The
# clock steps' last routing moves the neighbours of the ruled clock nets and took up to 4.4 ps of
# hold from SRAM data inputs, so the clock touch step pads hold to 12 ps. The SRAM clock nets are
# held through every clock step's route, and the trunk through the clock touch step's.
REPAIR_SETTINGS = POWER_VT_MARGIN=30 CLOCKFIX_HOLD_RULES=clk_sram CLOCKFIX_HOLD_RULED_SIGNALS=1
# At 900 MHz release 1.7's layout drew 13.854 mW of logic power against the goal of 13.78 mW
# (trial d06), 171 of its clock leaves BUFx10 at 8 uW each after the pads step's one size down;
# two sizes down gave 13.622 mW with setup +23.1 ps and hold +10.3 ps (trial d10).
REPAIR_900_SETTINGS = CLOCKFIX_HOLD_MARGIN=12 POWER_LEAF_STEPS=2
# At 1 GHz the last respace step took 8 ps of hold from a bank 5 SRAM data input that the clock
# touch step had padded to 12 ps (trial d03: +2.1 ps at FF in sign-off), so that step pads to 18 ps.
# Its route also takes setup from the classifier's HopID match: with the clock steps mending setup
# to 22 ps, release 1.7 ended at +9.7 ps against the goal of +10 ps (trial d06), and with 26 ps at
# +10.3 ps (trial d09).
REPAIR_1G_SETTINGS = CLOCKFIX_HOLD_MARGIN=18 CLOCKFIX_SETUP_MARGIN=26

# repair_grade NAME,PREFIX,PERIOD,CONFIG,SETTINGS gives a grade's targets NAME-synth, NAME-place, NAME-equiv,
# NAME-layout, NAME-early, NAME-checks and NAME-make, each a make of its own in build/NAME with core_clk at PERIOD ps
# (empty: the constraints' 1111 ps), sign-off configuration CONFIG and settings of its own.
define repair_grade

$(2)_BUILD = build/$(1)
$(2)_PERIOD = $(3)
$(2)_PNR = $$($(2)_BUILD)/pnr
$(2)_CONFIG = $(4)
$(2)_SIGNOFF = $$(basename $$(notdir $(4)))
$(2)_DESIGN = $$($(2)_BUILD)/design.json
$(2)_ECO_RESULTS = $$($(2)_PNR)/results/asap7/txs/eco
$(2)_DEF = $$($(2)_PNR)/txs_clock.def

$(2)_MAKE_SETTINGS = $(if $(3),TXS_CORE_PERIOD=$(3)) \
  SYNTH_DIR=$$($(2)_BUILD)/syn STAMPS=$$($(2)_BUILD)/stamps PNR_BUILD=$$($(2)_PNR) EQUIV_DIR=$$($(2)_BUILD)/equiv \
  POWER_BUILD=$$($(2)_BUILD)/power CLOCKFIX_BUILD=$$($(2)_BUILD)/clock \
  POWER_START_ODB=$$($(2)_PNR)/txs_eco.odb POWER_START_DEF=$$($(2)_PNR)/txs_eco.def \
  POWER_START_RESULTS=$$($(2)_ECO_RESULTS) POWER_START_CHAINS=$$($(2)_PNR)/scan_chains.tsv \
  $$(REPAIR_SETTINGS) $(5)

# The release's design file with core_clk at the grade's period, which the bench runs at
$$($(2)_DESIGN): $$(REPAIR_DESIGN) repair/repair.mk
	@mkdir -p $$(@D)
	$$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  clock = next(c for c in design["clocks"] if c["port"] == "core_clk"); \
	  period = int(sys.argv[3] or 1111); \
	  clock["period_ns"] = clock["target_ns"] = period / 1000; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $$< $$@ '$(3)'

.PHONY: $(1)-synth $(1)-place $(1)-equiv $(1)-layout $(1)-checks $(1)-early $(1)-make

# any other target of the flow in the grade's folders, named in TARGETS
$(1)-make: $$($(2)_DESIGN)
	$$(call repair_make,$(2),$$(TARGETS))

$(1)-synth: $$($(2)_DESIGN)
	$$(call repair_make,$(2),synth)

$(1)-place: $$($(2)_DESIGN)
	$$(call repair_make,$(2),synth place)

$(1)-equiv: $$($(2)_DESIGN)
	$$(call repair_make,$(2),equiv)

$(1)-layout: $$($(2)_DESIGN)
	$$(call repair_make,$(2),synth final clock-eco)

$(1)-early: $$($(2)_DESIGN)
	$$(call repair_make,$(2),place)
	signoff run $$($(2)_CONFIG) --early $$($(2)_PNR)/txs_place.def

# own checks
# Release 1.0's floorplan check, census and picture on the flow's stages, the census of each
# physical step against its report, and release 1.4's checks on the final layout: route slack,
# clock checks, scan shift, the four-state check, views with read-backs and broken cases, the
# clock tree report and the clock spacing. The spacing holds each rule's taper to the flow's own
# routed layout and the trunk's wires to the power steps' layout; the power steps' layout, whose
# routing draws wires inside the rules' spacing, is the case that must fail.
$(2)_CHECK_SETTINGS = CLOCKFIX_DESIGN=$$(REPAIR_DESIGN) CLOCKFIX_SIGNOFF=$$($(2)_SIGNOFF) \
  CLOCKFIX_VIEWS_DIR=build/views_$(1) CLOCKFIX_TAPER_REFERENCE=$$($(2)_PNR)/txs_eco.def \
  CLOCKFIX_SPACING_CASE_DEF=$$($(2)_PNR)/txs_power.def FLOORPLAN_IMAGE=runs/txs_$(1)_floorplan.png \
  RESET_CASE_ROOT=$$(REPAIR_BUILD)/src/
$(2)_CHECKS = check-floorplan cell-census floorplan-image power-census power-census-case clockfix-checks \
  clock-spacing clock-spacing-case

$(1)-checks: $$($(2)_DESIGN)
	$$(call repair_make,$(2),-k $$($(2)_CHECKS) $$($(2)_CHECK_SETTINGS)) || { echo "$(1)-checks: a check above failed"; exit 1; }
endef

# repair_make PREFIX,TARGETS runs a grade's targets on the release's sources.
repair_make = $(if $($(1)_PERIOD),TXS_CORE_PERIOD=$($(1)_PERIOD)) $(MAKE) --no-print-directory $($(1)_MAKE_SETTINGS) \
  RTL_FILES="$(call design_files,$($(1)_DESIGN))" $(2)

$(eval $(call repair_grade,repair,REPAIR_900,,signoff/txs_repair.toml,$(REPAIR_900_SETTINGS)))
$(eval $(call repair_grade,repair-1g,REPAIR_1G,1000,signoff/txs_repair_1g.toml,$(REPAIR_1G_SETTINGS)))

# both grades' design files, and release 1.2 with the release's bench
repair-src: $(REPAIR_900_DESIGN) $(REPAIR_1G_DESIGN) $(REPAIR_BUILD)/base/design.json

# release 1.6's RTL with the release's bench
include repair/pool.mk
