# Release 1.4: release 1.3's clock repaired, a physical ECO on release 1.3's routed database. No
# cell of the clock tree changes and the netlist's logic stays, so there is no patch and no new bench.

CLOCKFIX_BUILD ?= build/clock

# start: release 1.3's ECO, with release 1.2's chain file
CLOCKFIX_START_ODB = $(POWER_ODB)
CLOCKFIX_START_DEF = $(POWER_DEF)
CLOCKFIX_START_RESULTS = $(POWER_RESULTS)
CLOCKFIX_START_CHAINS = $(POWER_START_CHAINS)

# Margins as in release 1.3's touch step: hold at FF in both modes, setup at SS, and the share of
# the slew and load limits kept in hand, in ps and percent
CLOCKFIX_HOLD_MARGIN ?= 8
CLOCKFIX_SETUP_MARGIN ?= 22
CLOCKFIX_LIMIT_MARGIN ?= 20
# Rules whose nets are held through every step's route, the respace steps' too, and 1 to hold the
# ruled signal nets, the trunk's, where the clock nets are held
CLOCKFIX_HOLD_RULES ?=
CLOCKFIX_HOLD_RULED_SIGNALS ?=

CLOCKFIX_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CLOCKFIX_SPACING = $(PYTHON) eco/clock/ndr_spacing.py --lef $(CLOCKFIX_TECH_LEF)
CLOCKFIX_ECO_FILES = $(POWER_SCRIPT) eco/clock/ndr_spacing.py eco/power/changes.py $(CLOCKFIX_TAPER_CASE)

CLOCKFIX_RESPACE_RESULTS = $(PNR_BUILD)/results/asap7/txs/clock_respace
CLOCKFIX_RESPACE_ODB = $(PNR_BUILD)/txs_clock_respace.odb
CLOCKFIX_RESPACE_DEF = $(PNR_BUILD)/txs_clock_respace.def
CLOCKFIX_RESPACE_SPEF = $(PNR_BUILD)/txs_clock_respace_open.spef
CLOCKFIX_TOUCH_RESULTS = $(PNR_BUILD)/results/asap7/txs/clock_touch
CLOCKFIX_TOUCH_ODB = $(PNR_BUILD)/txs_clock_touch.odb
CLOCKFIX_TOUCH_DEF = $(PNR_BUILD)/txs_clock_touch.def
CLOCKFIX_TOUCH_SPEF = $(PNR_BUILD)/txs_clock_touch_open.spef
CLOCKFIX_RESULTS = $(PNR_BUILD)/results/asap7/txs/clock
CLOCKFIX_REPORTS = $(PNR_BUILD)/reports/asap7/txs/clock
CLOCKFIX_ODB = $(PNR_BUILD)/txs_clock.odb
CLOCKFIX_DEF = $(PNR_BUILD)/txs_clock.def
CLOCKFIX_GDS = $(CLOCKFIX_RESULTS)/6_final.gds
CLOCKFIX_REPORT = $(CLOCKFIX_REPORTS)/clock_eco.rpt

.PHONY: clock-eco clock-spacing clock-spacing-case

clock-eco: $(CLOCKFIX_DEF) $(CLOCKFIX_REPORT) $(CLOCKFIX_START_DEF)

# The nets that a routing drew inside a clock net's spacing rule: release 1.3's, and the touch
# step's
CLOCKFIX_NETS = $(CLOCKFIX_BUILD)/respace_nets.txt
CLOCKFIX_TOUCH_NETS = $(CLOCKFIX_BUILD)/touch_nets.txt

$(CLOCKFIX_NETS): $(CLOCKFIX_START_DEF) eco/clock/ndr_spacing.py
	@mkdir -p $(@D)
	$(CLOCKFIX_SPACING) --def $< --out $(CLOCKFIX_BUILD)/start_spacing.tsv --nets $@

$(CLOCKFIX_TOUCH_NETS): $(CLOCKFIX_TOUCH_DEF) eco/clock/ndr_spacing.py
	@mkdir -p $(@D)
	$(CLOCKFIX_SPACING) --def $< --out $(CLOCKFIX_BUILD)/touch_spacing.tsv --nets $@

# The ECO is run again only when the content of its script, margins or shift constraints changes.
$(PNR_BUILD)/clock.inputs: FORCE
	@mkdir -p $(@D)
	@{ cat $(POWER_SCRIPT) $(POWER_SHIFT_SDC); \
	  echo "$(CLOCKFIX_HOLD_MARGIN) $(CLOCKFIX_SETUP_MARGIN) $(CLOCKFIX_LIMIT_MARGIN) $(TXS_CORE_PERIOD) $(CLOCKFIX_HOLD_RULES) $(CLOCKFIX_HOLD_RULED_SIGNALS)"; } \
	  | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# clock_step STEP,VARIANT,SPEF,NETS runs one step of the ECO script as a flow variant of its own,
# from STEP_in.odb in the variant's results to its 6_1_fill.odb and STEP_eco.rpt.
define clock_step
	rm -rf $(PNR_BUILD)/logs/asap7/txs/$(2) $(PNR_BUILD)/reports/asap7/txs/$(2)
	for name in $(1)_in 6_1_fill 6_final; do \
	  cp $(CLOCKFIX_START_RESULTS)/6_final.sdc $(PNR_BUILD)/results/asap7/txs/$(2)/$$name.sdc; done
	POWER_STEP=$(1) POWER_SPEF=$(abspath $(3)) POWER_SETUP_MARGIN=$(CLOCKFIX_SETUP_MARGIN) \
	  POWER_HOLD_MARGIN=$(CLOCKFIX_HOLD_MARGIN) POWER_RECOVER_MARGIN=0 POWER_LIMIT_MARGIN=$(CLOCKFIX_LIMIT_MARGIN) \
	  POWER_REROUTE_NETS=$(if $(4),$(abspath $(4))) POWER_HOLD_RULES='$(CLOCKFIX_HOLD_RULES)' \
	  POWER_HOLD_RULED_SIGNALS=$(CLOCKFIX_HOLD_RULED_SIGNALS) \
	  POWER_SHIFT_SDC=$(abspath $(POWER_SHIFT_SDC)) FLOW_DIR=$(abspath flow) POWER_HOOK= \
	  $(PNR_ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(abspath $(POWER_SCRIPT)) RUN_LOG_NAME_STEM=6_0_$(1)
endef

# respace, on release 1.3's layout and its extraction: the listed nets are routed again
CLOCKFIX_START_SPEF = $(basename $(CLOCKFIX_START_DEF))_open.spef

$(CLOCKFIX_RESPACE_ODB): $(CLOCKFIX_START_ODB) $(CLOCKFIX_START_SPEF) $(CLOCKFIX_NETS) $(PNR_BUILD)/clock.inputs
	rm -rf $(CLOCKFIX_RESPACE_RESULTS)
	mkdir -p $(CLOCKFIX_RESPACE_RESULTS)
	cp $(CLOCKFIX_START_RESULTS)/6_final.odb $(CLOCKFIX_RESPACE_RESULTS)/respace_in.odb
	$(call clock_step,respace,clock_respace,$(CLOCKFIX_START_SPEF),$(CLOCKFIX_NETS))
	cp $(CLOCKFIX_RESPACE_RESULTS)/6_1_fill.odb $@

# touch, the hold, setup and limits on OpenROAD's extraction of the respaced layout
.SECONDARY: $(CLOCKFIX_RESPACE_DEF) $(CLOCKFIX_TOUCH_DEF) $(CLOCKFIX_TOUCH_SPEF)

$(CLOCKFIX_TOUCH_ODB): $(CLOCKFIX_RESPACE_ODB) $(CLOCKFIX_RESPACE_SPEF)
	rm -rf $(CLOCKFIX_TOUCH_RESULTS)
	mkdir -p $(CLOCKFIX_TOUCH_RESULTS)
	cp $(CLOCKFIX_RESPACE_ODB) $(CLOCKFIX_TOUCH_RESULTS)/clock_touch_in.odb
	$(call clock_step,clock_touch,clock_touch,$(CLOCKFIX_RESPACE_SPEF),)
	cp $(CLOCKFIX_TOUCH_RESULTS)/6_1_fill.odb $@

# respace once more, the touch step's new neighbours of the clock nets, then the finish report
# and GDS
$(CLOCKFIX_ODB): $(CLOCKFIX_TOUCH_ODB) $(CLOCKFIX_TOUCH_NETS) $(CLOCKFIX_TOUCH_SPEF)
	rm -rf $(CLOCKFIX_RESULTS)
	mkdir -p $(CLOCKFIX_RESULTS)
	cp $(CLOCKFIX_TOUCH_ODB) $(CLOCKFIX_RESULTS)/respace_in.odb
	$(call clock_step,respace,clock,$(CLOCKFIX_TOUCH_SPEF),$(CLOCKFIX_TOUCH_NETS))
	$(PNR_ORFS) FLOW_VARIANT=clock do-6_report do-gds
	cp $(CLOCKFIX_RESULTS)/6_final.odb $@

$(CLOCKFIX_GDS): $(CLOCKFIX_ODB) ;

# The ECO's changes against release 1.3's layout, from both DEFs and the steps' reports
CLOCKFIX_STEP_REPORTS = $(PNR_BUILD)/reports/asap7/txs/clock_respace/respace_eco.rpt \
  $(PNR_BUILD)/reports/asap7/txs/clock_touch/clock_touch_eco.rpt $(CLOCKFIX_REPORTS)/respace_eco.rpt

$(CLOCKFIX_REPORT): $(CLOCKFIX_DEF) $(CLOCKFIX_START_DEF) eco/power/changes.py
	$(PYTHON) eco/power/changes.py --start $(CLOCKFIX_START_DEF) --final $(CLOCKFIX_DEF) --steps $(CLOCKFIX_STEP_REPORTS) \
	  --out $@

# The clock nets keep their rules' spacing: no wire of another net may lie inside it, no net with a
# rule may have more wire written as taper than on release 1.2's layout, and the trunk keeps
# release 1.3's wires. Release 1.3's layout, and this layout with a trunk wire written as taper,
# must fail.
CLOCKFIX_TAPER_REFERENCE ?= $(REFILL_DEF)
CLOCKFIX_SPACING_CHECK = $(CLOCKFIX_SPACING) --none --taper-reference $(CLOCKFIX_TAPER_REFERENCE) --same-wires $(CLOCKFIX_START_DEF)
CLOCKFIX_TAPER_CASE = tests/cases/clock_spacing_taper.awk
# a layout with wires inside the rules' spacing
CLOCKFIX_SPACING_CASE_DEF ?= $(CLOCKFIX_START_DEF)

clock-spacing: $(CLOCKFIX_DEF) $(CLOCKFIX_TAPER_REFERENCE) $(CLOCKFIX_START_DEF)
	$(CLOCKFIX_SPACING_CHECK) --def $< --out $(CLOCKFIX_BUILD)/spacing.tsv

clock-spacing-case: $(CLOCKFIX_DEF) $(CLOCKFIX_TAPER_REFERENCE) $(CLOCKFIX_START_DEF) $(CLOCKFIX_SPACING_CASE_DEF)
	@mkdir -p $(CLOCKFIX_BUILD)
	awk -f $(CLOCKFIX_TAPER_CASE) $(CLOCKFIX_DEF) > $(CLOCKFIX_BUILD)/taper_case.def
	@for case in "$(CLOCKFIX_SPACING_CASE_DEF):the rules' spacing is not kept" \
	  "$(CLOCKFIX_BUILD)/taper_case.def:written as taper" "$(CLOCKFIX_BUILD)/taper_case.def:routed otherwise"; do \
	  def=$${case%%:*}; expect=$${case#*:}; \
	  status=0; $(CLOCKFIX_SPACING_CHECK) --def $$def --out $(CLOCKFIX_BUILD)/spacing_case.tsv \
	    > $(CLOCKFIX_BUILD)/spacing_case.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "FAIL: .*$$expect" $(CLOCKFIX_BUILD)/spacing_case.log; then \
	    echo "clock-spacing-case: $$(basename $$def) fails, as it must: $$(grep -m1 "FAIL: .*$$expect" $(CLOCKFIX_BUILD)/spacing_case.log)"; \
	  else echo "clock-spacing-case: exit $$status on $$def, without '$$expect'"; cat $(CLOCKFIX_BUILD)/spacing_case.log; exit 1; fi; \
	done

# Frozen table of the ECO's sign-off against release 1.3's layout. The committed table must be
# the one that this ECO gives.
CLOCKFIX_FROZEN = signoff/txs_clock_frozen.toml
# A resize in place is no change to the placement, so only the moved cells are listed.
CLOCKFIX_FROZEN_OPTIONS = --kind 'clock ECO' --no-except-resized \
  --keep ports logic pins pin_order outline placement clock_tree \
  --reason "release 1.4 repairs release 1.3's clock wiring on release 1.3's layout and leaves the function as it is. \
The ports, pins, pin order and outline stay because they fix the block's place in the floorplan of the router above it. \
The logic stays because a physical ECO changes only cell sizes and buffers. \
The clock tree keeps every cell, the trunk, the SRAM drivers, the regional gates and their clones and the sinks; \
the ECO routes again the nets that release 1.3's routing drew inside a clock net's spacing rule, and the router \
may redraw a few clock nets with their rule beside them. This item compares cells, places and sinks, not wires: \
the project's clock-spacing check holds the trunk's wires to release 1.3's and every rule's taper to release 1.2's. \
Every cell that the ECO does not add, resize or move keeps its place, so the load on the power grid stays where it was. \
M8, V8 and M9 carry the power grid with its straps, which the ECO leaves alone"

CLOCKFIX_MAKEFILE = eco/clock/clock.mk

$(eval $(call physical_frozen,clockfix,CLOCKFIX))

# own checks
# functional_eco_checks (eco/flush/checks.mk) gives the census and release 1.0's checks, the clock
# checks among them, on the ECO's layout. No register is added, so release 1.2's chain file
# describes this layout too.
CLOCKFIX_NEW_FLOPS = $(CLOCKFIX_BUILD)/new_flops.tsv
CLOCKFIX_CENSUS_CMD = eco/clock/census.py
CLOCKFIX_CENSUS_ROWS = clock ECO: hold cells|clock ECO: cells

$(CLOCKFIX_NEW_FLOPS):
	@mkdir -p $(@D)
	: > $@

$(eval $(call functional_eco_checks,clockfix,CLOCKFIX))

clockfix-census: $(CLOCKFIX_REPORT)

CLOCKFIX_DESIGN = $(REFILL_DESIGN)

# the before-and-after table against release 1.3
include eco/clock/tables.mk
# The release's sign-off configuration is txs_clock.
CLOCKFIX_SIGNOFF ?= txs_clock
CLOCKFIX_CHECK_SETTINGS += CLOCK_SIGNOFF_REPORT=build/signoff/$(CLOCKFIX_SIGNOFF)/report.json
