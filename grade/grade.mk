# Release 1.5: the 1 GHz speed grade of release 1.2's function, built through the whole flow on
# the same outline, then closed by release 1.3's and 1.4's physical steps on its own routed layout.
# Its targets run in a make of their own, with the flow's folders under build/grade, release 1.2's
# sources and core_clk's period in TXS_CORE_PERIOD.

GRADE_PERIOD = 1000
GRADE_BUILD = build/grade
GRADE_PNR = $(GRADE_BUILD)/pnr
GRADE_DESIGN = $(GRADE_BUILD)/src/design.json
GRADE_ECO_RESULTS = $(GRADE_PNR)/results/asap7/txs/eco

GRADE_SETTINGS = TXS_CORE_PERIOD=$(GRADE_PERIOD) \
  SYNTH_DIR=$(GRADE_BUILD)/syn STAMPS=$(GRADE_BUILD)/stamps PNR_BUILD=$(GRADE_PNR) \
  POWER_BUILD=$(GRADE_BUILD)/power CLOCKFIX_BUILD=$(GRADE_BUILD)/clock \
  POWER_START_ODB=$(GRADE_PNR)/txs_eco.odb POWER_START_DEF=$(GRADE_PNR)/txs_eco.def \
  POWER_START_RESULTS=$(GRADE_ECO_RESULTS) POWER_START_CHAINS=$(GRADE_PNR)/scan_chains.tsv \
  CLOCKFIX_HOLD_MARGIN=$(GRADE_CLOCK_HOLD_MARGIN) CLOCKFIX_HOLD_RULES='$(GRADE_HOLD_RULES)' CLOCKFIX_HOLD_RULED_SIGNALS=1 POWER_VT_MARGIN=$(GRADE_VT_MARGIN)

# The clock steps' last routing, which moves the neighbours of the ruled clock nets, took up to
# 4.4 ps of hold from three bank 3 SRAM data inputs after the touch step had padded them to 8 ps
# (trial g02: +3.8 ps at FF in sign-off), so the touch step pads to 12 ps here.
GRADE_CLOCK_HOLD_MARGIN = 12
# The clock steps hold the SRAM clock nets through every route, and the clock touch step holds the
# trunk's nets as well (trials g03 to g06, eco/power/power_eco.tcl).
GRADE_HOLD_RULES = clk_sram

# The pads step gives SLVT back to LVT wherever 30 ps of setup slack remain, 10 ps over the margin
# to which it mends setup, since the router's repair sized paths that met as well (trial g02).
GRADE_VT_MARGIN = 30

# grade_make TARGETS runs the release's targets on release 1.2's sources.
grade_make = TXS_CORE_PERIOD=$(GRADE_PERIOD) $(MAKE) --no-print-directory $(GRADE_SETTINGS) \
  RTL_FILES="$(call design_files,$(GRADE_DESIGN))" $(1)

# Release 1.2's design file with core_clk at the grade's period, which the bench runs at
$(GRADE_DESIGN): $(REFILL_BUILD)/src/design.json grade/grade.mk
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  clock = next(c for c in design["clocks"] if c["port"] == "core_clk"); \
	  clock["period_ns"] = clock["target_ns"] = int(sys.argv[3]) / 1000; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@ $(GRADE_PERIOD)

.PHONY: grade-synth grade-place grade-route grade-eco

grade-synth: refill-src $(GRADE_DESIGN)
	$(call grade_make,synth)

grade-place: refill-src $(GRADE_DESIGN)
	$(call grade_make,synth place)

grade-route: refill-src $(GRADE_DESIGN)
	$(call grade_make,synth route)

grade-eco: refill-src $(GRADE_DESIGN)
	$(call grade_make,synth final clock-eco)

# own checks
# Release 1.0's floorplan check, census and picture on the flow's stages, the census of each
# physical step against its report, and release 1.4's checks on the final layout: route slack,
# clock checks, scan shift, the four-state check, views with read-backs and broken cases, the
# clock tree report and the clock spacing. The spacing holds each rule's taper to the flow's own
# routed layout and the trunk's wires to the power steps' layout; release 1.3's layout, whose
# routing broke the rules' spacing, is the case that must fail.
GRADE_CONFIG = signoff/txs_1g.toml
GRADE_VIEWS_DIR = build/views_grade
GRADE_SPACING_CASE_DEF ?= $(POWER_DEF)
GRADE_CHECK_SETTINGS = CLOCKFIX_DESIGN=$(GRADE_DESIGN) CLOCKFIX_SIGNOFF=txs_1g CLOCKFIX_VIEWS_DIR=$(GRADE_VIEWS_DIR) \
  CLOCKFIX_TAPER_REFERENCE=$(GRADE_PNR)/txs_eco.def CLOCKFIX_SPACING_CASE_DEF=$(GRADE_SPACING_CASE_DEF) \
  FLOORPLAN_IMAGE=runs/txs_1g_floorplan.png RESET_CASE_ROOT=$(REFILL_BUILD)/src/
GRADE_CHECKS = check-floorplan cell-census floorplan-image power-census power-census-case clockfix-checks \
  clock-spacing clock-spacing-case

.PHONY: grade-checks

grade-checks: $(GRADE_SPACING_CASE_DEF)
	$(call grade_make,-k $(GRADE_CHECKS) $(GRADE_CHECK_SETTINGS)) || { echo "grade-checks: a check above failed"; exit 1; }
