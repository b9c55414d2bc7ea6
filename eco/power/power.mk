# Release 1.3: power and area recovery, a physical ECO on release 1.2's routed database. The
# netlist's logic, its registers and the scan chains stay, so there is no patch and no new bench.

POWER_BUILD ?= build/power

# start: release 1.2's ECO, with its chain file
POWER_START_ODB = $(REFILL_ODB)
POWER_START_DEF = $(REFILL_DEF)
POWER_START_RESULTS = $(REFILL_RESULTS)
POWER_START_CHAINS = $(REFILL_CHAINS)

# Margins in ps: hold at FF in both modes; the setup slack at SS that the pads step leaves when it
# gives slack to power and area, and those to which each step mends setup. The closure step reads
# the constraints again on the extracted layout, so its ports are timed on the budgets that
# sign-off takes; its estimate then equalled OpenROAD's timing of the routed result (trial e15),
# and its margin stands 3 ps over the 20 ps goal.
POWER_HOLD_MARGIN ?= 8
POWER_RECOVER_MARGIN ?= 25
POWER_PADS_SETUP_MARGIN ?= 20
POWER_CLOSURE_SETUP_MARGIN ?= 23
# The touch step mends setup on the extracted closure layout, where its estimate differs from the
# routed result only on the nets that it draws: 1.0 and 1.5 ps in trials e25 and e26. Its margin
# stands 2 ps over the goal.
POWER_TOUCH_SETUP_MARGIN ?= 22
# Percent of the slew and load limits that the closure and touch steps keep in hand
POWER_LIMIT_MARGIN ?= 20
# Setup slack in ps at which the pads step gives SLVT cells back to LVT; empty leaves them
POWER_VT_MARGIN ?=
# Sizes by which the pads step makes the clock leaves smaller; empty is one
POWER_LEAF_STEPS ?=
POWER_SHIFT_SDC ?= constraints/txs_shift.sdc
# OpenROAD's extraction of release 1.2's DEF, as sign-off extracts it (flow.mk's rule for *_open.spef)
POWER_SPEF = $(basename $(POWER_START_DEF))_open.spef
POWER_SCRIPT = eco/power/power_eco.tcl
# A hook of the layout tool's own, if the ECO needs one; tools/tools.mk names it.
POWER_ECO_HOOK ?=
POWER_ECO_FILES = $(POWER_SCRIPT) eco/power/changes.py $(POWER_ECO_HOOK)

POWER_PADS_RESULTS = $(PNR_BUILD)/results/asap7/txs/power_pads
POWER_PADS_ODB = $(PNR_BUILD)/txs_power_pads.odb
POWER_PADS_DEF = $(PNR_BUILD)/txs_power_pads.def
POWER_PADS_SPEF = $(PNR_BUILD)/txs_power_pads_open.spef
POWER_CLOSURE_RESULTS = $(PNR_BUILD)/results/asap7/txs/power_closure
POWER_CLOSURE_ODB = $(PNR_BUILD)/txs_power_closure.odb
POWER_CLOSURE_DEF = $(PNR_BUILD)/txs_power_closure.def
POWER_CLOSURE_SPEF = $(PNR_BUILD)/txs_power_closure_open.spef
POWER_RESULTS = $(PNR_BUILD)/results/asap7/txs/power
POWER_REPORTS = $(PNR_BUILD)/reports/asap7/txs/power
POWER_ODB = $(PNR_BUILD)/txs_power.odb
POWER_DEF = $(PNR_BUILD)/txs_power.def
POWER_GDS = $(POWER_RESULTS)/6_final.gds
POWER_REPORT = $(POWER_REPORTS)/power_eco.rpt

.PHONY: power-eco

power-eco: $(POWER_DEF) $(POWER_REPORT) $(POWER_START_DEF)

# The ECO is run again only when the content of its script, hook, margins or shift constraints
# changes, and not for an edit elsewhere in this file, such as the frozen table's reason.
$(PNR_BUILD)/power.inputs: FORCE
	@mkdir -p $(@D)
	@{ cat $(POWER_SCRIPT) $(POWER_SHIFT_SDC) $(POWER_ECO_HOOK); \
	  echo "$(POWER_HOLD_MARGIN) $(POWER_RECOVER_MARGIN) $(POWER_PADS_SETUP_MARGIN) $(POWER_CLOSURE_SETUP_MARGIN) $(POWER_TOUCH_SETUP_MARGIN) $(POWER_LIMIT_MARGIN) $(POWER_ECO_HOOK) $(TXS_CORE_PERIOD) $(POWER_VT_MARGIN)$(if $(POWER_LEAF_STEPS), $(POWER_LEAF_STEPS))"; } \
	  | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# power_step STEP,VARIANT,SPEF,SETUP_MARGIN runs one step of the ECO script as a flow variant of
# its own, from STEP_in.odb in the variant's results to its 6_1_fill.odb and STEP_eco.rpt.
define power_step
	rm -rf $(PNR_BUILD)/logs/asap7/txs/$(2) $(PNR_BUILD)/reports/asap7/txs/$(2)
	for name in $(1)_in 6_1_fill 6_final; do \
	  cp $(POWER_START_RESULTS)/6_final.sdc $(PNR_BUILD)/results/asap7/txs/$(2)/$$name.sdc; done
	POWER_STEP=$(1) POWER_SPEF=$(abspath $(3)) POWER_SETUP_MARGIN=$(4) POWER_HOLD_MARGIN=$(POWER_HOLD_MARGIN) \
	  POWER_RECOVER_MARGIN=$(POWER_RECOVER_MARGIN) POWER_LIMIT_MARGIN=$(POWER_LIMIT_MARGIN) POWER_VT_MARGIN=$(POWER_VT_MARGIN) \
	  $(if $(POWER_LEAF_STEPS),POWER_LEAF_STEPS=$(POWER_LEAF_STEPS)) \
	  POWER_SHIFT_SDC=$(abspath $(POWER_SHIFT_SDC)) FLOW_DIR=$(abspath flow) \
	  POWER_HOOK=$(if $(POWER_ECO_HOOK),$(abspath $(POWER_ECO_HOOK))) \
	  $(PNR_ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(abspath $(POWER_SCRIPT)) RUN_LOG_NAME_STEM=6_0_$(1)
endef

# pads, on release 1.2's layout and its extraction
$(POWER_PADS_ODB): $(POWER_START_ODB) $(POWER_SPEF) $(PNR_BUILD)/power.inputs
	rm -rf $(POWER_PADS_RESULTS)
	mkdir -p $(POWER_PADS_RESULTS)
	cp $(POWER_START_RESULTS)/6_final.odb $(POWER_PADS_RESULTS)/pads_in.odb
	$(call power_step,pads,power_pads,$(POWER_SPEF),$(POWER_PADS_SETUP_MARGIN))
	cp $(POWER_PADS_RESULTS)/6_1_fill.odb $@

# closure, on the pads step's layout and OpenROAD's extraction of it
.SECONDARY: $(POWER_PADS_DEF) $(POWER_CLOSURE_DEF)

$(POWER_CLOSURE_ODB): $(POWER_PADS_ODB) $(POWER_PADS_SPEF)
	rm -rf $(POWER_CLOSURE_RESULTS)
	mkdir -p $(POWER_CLOSURE_RESULTS)
	cp $(POWER_PADS_ODB) $(POWER_CLOSURE_RESULTS)/closure_in.odb
	$(call power_step,closure,power_closure,$(POWER_PADS_SPEF),$(POWER_CLOSURE_SETUP_MARGIN))
	cp $(POWER_CLOSURE_RESULTS)/6_1_fill.odb $@

# touch, the last hold pads on the closure's layout and OpenROAD's extraction of it, then the
# finish report and GDS
$(POWER_ODB): $(POWER_CLOSURE_ODB) $(POWER_CLOSURE_SPEF)
	rm -rf $(POWER_RESULTS)
	mkdir -p $(POWER_RESULTS)
	cp $(POWER_CLOSURE_ODB) $(POWER_RESULTS)/touch_in.odb
	$(call power_step,touch,power,$(POWER_CLOSURE_SPEF),$(POWER_TOUCH_SETUP_MARGIN))
	$(PNR_ORFS) FLOW_VARIANT=power do-6_report do-gds
	cp $(POWER_RESULTS)/6_final.odb $@

# The ECO stage's recipe writes its GDS beside its database.
$(POWER_GDS): $(POWER_ODB) ;

# The ECO's changes against release 1.2's layout, from both DEFs and the steps' reports
POWER_STEP_REPORTS = $(PNR_BUILD)/reports/asap7/txs/power_pads/pads_eco.rpt \
  $(PNR_BUILD)/reports/asap7/txs/power_closure/closure_eco.rpt $(POWER_REPORTS)/touch_eco.rpt

$(POWER_REPORT): $(POWER_DEF) $(POWER_START_DEF) eco/power/changes.py
	$(PYTHON) eco/power/changes.py --start $(POWER_START_DEF) --final $(POWER_DEF) --steps $(POWER_STEP_REPORTS) --out $@

# Frozen table of the ECO's sign-off against release 1.2's layout. The committed table must be
# the one that this ECO gives.
POWER_FROZEN = signoff/txs_power_frozen.toml
# A resize in place is no change to the placement, so only the removed and moved cells are listed,
# and the tree builder's last buffers of core_clk, which the ECO sizes down.
POWER_FROZEN_OPTIONS = --kind 'power ECO' --no-except-resized --except-resized-names 'clkbuf_.*' \
  --keep ports logic pins pin_order outline placement clock_tree \
  --reason "release 1.3 recovers power and area on release 1.2's layout and leaves the function as it is. \
The ports, pins, pin order and outline stay because they fix the block's place in the floorplan of the router above it. \
The logic stays because a physical ECO changes only cell sizes and buffers. Every cell that the ECO does not \
remove or move keeps its place, so the load on the power grid stays where it was; the router draws again the nets of every changed cell, most nets of the block. \
The clock tree keeps its trunk, its SRAM drivers, its regional gates and their clones and its sinks. \
Only the tree builder's last buffers of core_clk are a size smaller, and they are listed. \
Every clock net that no change reaches keeps its released wires, since the ECO holds them through its routing; \
the nets at those last buffers are drawn again. \
M8, V8 and M9 carry the power grid with its straps, which the ECO leaves alone"

POWER_MAKEFILE = eco/power/power.mk
POWER_FROZEN_CASE = tests/cases/power_frozen_edit.sed

# physical_frozen NAME,PREFIX: the frozen table of a physical ECO's sign-off, generated from its
# report against the start layout with PREFIX_FROZEN_OPTIONS, must equal the committed
# PREFIX_FROZEN, and a table edited by hand after the ECO ran must fail the comparison.
define physical_frozen

.PHONY: $(1)-frozen $(1)-frozen-case

$$($(2)_BUILD)/frozen.toml: $$($(2)_REPORT) eco/flush/frozen_table.py $$($(2)_MAKEFILE)
	@mkdir -p $$(@D)
	$$(PYTHON) eco/flush/frozen_table.py --report $$($(2)_REPORT) --start $$($(2)_START_DEF) --out $$@ \
	  $$($(2)_FROZEN_OPTIONS)

$(1)-frozen: $$($(2)_BUILD)/frozen.toml
	diff -u $$($(2)_FROZEN) $$< || { echo "$(1)-frozen: $$($(2)_FROZEN) is not this ECO's; copy $$< over it"; exit 1; }

$(1)-frozen-case: $$($(2)_BUILD)/frozen.toml
	@mkdir -p $$($(2)_BUILD)/frozen_case
	sed -f $$(POWER_FROZEN_CASE) $$< > $$($(2)_BUILD)/frozen_case/frozen.toml
	@if $$(MAKE) --no-print-directory $(1)-frozen $(2)_FROZEN=$$($(2)_BUILD)/frozen_case/frozen.toml \
	  > $$($(2)_BUILD)/frozen_case/check.log 2>&1; \
	then echo "$(1)-frozen-case: the edited table passed"; exit 1; fi; \
	grep '^$(1)-frozen:' $$($(2)_BUILD)/frozen_case/check.log; \
	echo "$(1)-frozen-case: the edited table fails, as it must"
endef

$(eval $(call physical_frozen,power,POWER))

# own checks
# functional_eco_checks (eco/flush/checks.mk) gives the census and release 1.0's checks on the
# ECO's layout. The ECO adds no register, so its list of new ones is empty and release 1.2's
# chain file describes its layout.
POWER_NEW_FLOPS = $(POWER_BUILD)/new_flops.tsv
POWER_CENSUS_CMD = eco/power/census.py
POWER_CENSUS_ROWS = power ECO: hold cells|power ECO: cells

$(POWER_NEW_FLOPS):
	@mkdir -p $(@D)
	: > $@

$(eval $(call functional_eco_checks,power,POWER))

# The census compares its count with the report, which this ECO writes apart from its layout.
power-census: $(POWER_REPORT)

# A physical ECO has no patched copy of its own, so the checks read release 1.2's.
POWER_DESIGN = $(REFILL_DESIGN)
