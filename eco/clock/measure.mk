# Clock nets of two routed layouts: capacitance by class, wires inside the rules' spacing, arrival by region

SHELL := /bin/bash
PYTHON ?= python3
# The picture needs the klayout module.
IMAGE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

CLOCK_BEFORE_NAME ?= release 1.2
CLOCK_BEFORE_DEF ?= build/pnr/txs_refill.def
CLOCK_BEFORE_SPEF ?= $(basename $(CLOCK_BEFORE_DEF))_open.spef
CLOCK_BEFORE_TABLE ?= build/refill/clock/func_SS.tsv
CLOCK_AFTER_NAME ?= release 1.3
CLOCK_AFTER_DEF ?= build/pnr/txs_power.def
CLOCK_AFTER_SPEF ?= $(basename $(CLOCK_AFTER_DEF))_open.spef
CLOCK_AFTER_TABLE ?= build/power/clock/func_SS.tsv
CLOCK_OUT ?= build/clock/spacing

CLOCK_PLATFORM = $(FLOW_HOME)/platforms/asap7/lef
CLOCK_TECH_LEF = $(CLOCK_PLATFORM)/asap7_tech_1x_201209.lef
CLOCK_CELL_LEFS = $(foreach vt,L R SL,$(CLOCK_PLATFORM)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CLOCK_PLATFORM)/fakeram_256x128.lef $(CLOCK_PLATFORM)/fakeregfile_128x64.lef
CLOCK_TABLES = $(CLOCK_OUT)/tables
CLOCK_SPACING = $(CLOCK_OUT)/spacing

.PHONY: clock-tables clock-tables-case clock-picture

$(if $(FLOW_HOME),,$(error clock tables: FLOW_HOME is not set))

# other nets' wires inside the clock nets' rule spacing
$(CLOCK_SPACING)/before.tsv: $(CLOCK_BEFORE_DEF) eco/clock/ndr_spacing.py
$(CLOCK_SPACING)/after.tsv: $(CLOCK_AFTER_DEF) eco/clock/ndr_spacing.py
$(CLOCK_SPACING)/before.tsv $(CLOCK_SPACING)/after.tsv:
	@mkdir -p $(@D)
	$(PYTHON) eco/clock/ndr_spacing.py --def $< --lef $(CLOCK_TECH_LEF) --out $@.part --nets $(basename $@).nets
	mv $@.part $@

CLOCK_TABLE_INPUTS = --lef $(CLOCK_TECH_LEF) $(CLOCK_CELL_LEFS) \
  --layout "$(CLOCK_BEFORE_NAME)" $(CLOCK_BEFORE_DEF) $(CLOCK_BEFORE_SPEF) $(CLOCK_BEFORE_TABLE) \
  $(CLOCK_SPACING)/before.tsv --layout "$(CLOCK_AFTER_NAME)" $(CLOCK_AFTER_DEF)

$(CLOCK_TABLES)/clock_tables.rst: $(CLOCK_SPACING)/before.tsv $(CLOCK_SPACING)/after.tsv $(CLOCK_BEFORE_SPEF) \
  $(CLOCK_AFTER_SPEF) $(CLOCK_BEFORE_TABLE) $(CLOCK_AFTER_TABLE) eco/clock/clock_tables.py
	$(PYTHON) eco/clock/clock_tables.py $(CLOCK_TABLE_INPUTS) $(CLOCK_AFTER_SPEF) $(CLOCK_AFTER_TABLE) \
	  $(CLOCK_SPACING)/after.tsv --out $(CLOCK_TABLES) > $(CLOCK_TABLES).log || { cat $(CLOCK_TABLES).log; exit 1; }

clock-tables: $(CLOCK_TABLES)/clock_tables.rst
	@cat $<

# The tables must fail on an extraction without one of the clock nets and on a clock table cut short.
CLOCK_CASES = $(CLOCK_OUT)/cases

clock-tables-case: $(CLOCK_SPACING)/before.tsv $(CLOCK_SPACING)/after.tsv
	@mkdir -p $(CLOCK_CASES)
	sed -f tests/cases/clock_tables_lost_net.sed $(CLOCK_AFTER_SPEF) > $(CLOCK_CASES)/lost_net.spef
	sed -f tests/cases/clock_tables_cut.sed $(CLOCK_AFTER_TABLE) > $(CLOCK_CASES)/cut.tsv
	failed=0; \
	for case in "lost_net:$(CLOCK_CASES)/lost_net.spef $(CLOCK_AFTER_TABLE):no *D_NET for 1 clock nets" \
	  "cut:$(CLOCK_AFTER_SPEF) $(CLOCK_CASES)/cut.tsv:cut short"; do \
	  IFS=: read -r name inputs expect <<< "$$case"; \
	  status=0; $(PYTHON) eco/clock/clock_tables.py $(CLOCK_TABLE_INPUTS) $$inputs $(CLOCK_SPACING)/after.tsv \
	    --out $(CLOCK_CASES)/$$name > $(CLOCK_CASES)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -qF "$$expect" $(CLOCK_CASES)/$$name.log; then \
	    echo "clock-tables-case: $$name fails, as it must: $$(tail -1 $(CLOCK_CASES)/$$name.log)"; \
	  else echo "clock-tables-case: $$name gave exit $$status"; failed=1; fi; \
	done; \
	rm -f $(CLOCK_CASES)/lost_net.spef; exit $$failed

# a bank region of the later layout where other nets come inside the clock wires' spacing
CLOCK_PICTURE_LAYER ?= M4

$(CLOCK_OUT)/bank_clock_wires.png: $(CLOCK_SPACING)/after.tsv $(CLOCK_TABLES)/clock_tables.rst \
  eco/clock/clock_wires_image.py
	QT_QPA_PLATFORM=offscreen $(IMAGE_PYTHON) eco/clock/clock_wires_image.py --def $(CLOCK_AFTER_DEF) \
	  --lef $(CLOCK_TECH_LEF) --spacing $(CLOCK_SPACING)/after.tsv --clock-nets $(CLOCK_TABLES)/clock_nets.tsv \
	  --layer $(CLOCK_PICTURE_LAYER) $(if $(CLOCK_PICTURE_WINDOW),--window $(CLOCK_PICTURE_WINDOW)) --out $@

clock-picture: $(CLOCK_OUT)/bank_clock_wires.png
