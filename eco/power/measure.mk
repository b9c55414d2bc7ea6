# Release 1.2 measured for the power and area recovery: sign-off's power, cells by class, hold pads

SHELL := /bin/bash
PYTHON ?= python3
MEASURE_BUILD ?= build/measure12
MEASURE_CONFIG = signoff/txs_refill.toml
MEASURE_DEF ?= build/pnr/txs_refill.def
# Sign-off's full run of release 1.2, for cell_area_um2 and the SS and FF extraction
MEASURE_SIGNOFF ?= build/signoff/txs_refill
MEASURE_NEW_FLOPS ?= build/refill/new_flops.tsv
MEASURE_THREADS ?= 4
MEASURE_STA = openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit
MEASURE_LEF = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
MEASURE_POWER = $(MEASURE_BUILD)/signoff
MEASURE_TIMING = $(MEASURE_BUILD)/timing
MEASURE_TABLES = $(MEASURE_BUILD)/tables

.PHONY: power-measure power-tables power-tables-case

power-measure: power-tables power-tables-case

# sign-off's power step alone, in a folder of its own
$(MEASURE_POWER)/report.json: $(MEASURE_DEF)
	rm -rf $(MEASURE_POWER)
	signoff run $(MEASURE_CONFIG) --only power --out $(MEASURE_POWER) -j $(MEASURE_THREADS)
	test -s $(MEASURE_POWER)/power/instances.tsv

# hold pads and the slack at the pins they pad, per mode and corner
$(MEASURE_TIMING)/%.tsv: $(MEASURE_POWER)/report.json eco/power/hold_slack.tcl flow/corner_libs.tcl
	@mkdir -p $(@D)
	cd $(@D) && FLOW_DIR=$(abspath flow) SLACK_DB=$(abspath $(MEASURE_POWER))/layout/final.odb \
	  SLACK_MODE=$(word 1,$(subst _, ,$*)) SLACK_CORNER=$(word 2,$(subst _, ,$*)) \
	  SLACK_SDC=$(abspath constraints/txs_$(word 1,$(subst _, ,$*)).sdc) \
	  SLACK_SPEF=$(abspath $(MEASURE_SIGNOFF))/parasitics/$(word 2,$(subst _, ,$*)).spef SLACK_OUT=$(abspath $@) \
	  $(MEASURE_STA) $(abspath eco/power/hold_slack.tcl) > $*.log 2>&1 \
	  || { grep -E "ERROR|^Error" $*.log | tail -5; exit 1; }

# logic power with LVT cells swapped to RVT, class by class
$(MEASURE_BUILD)/vt.tsv: $(MEASURE_POWER)/report.json eco/power/vt_probe.tcl eco/power/power_session.tcl
	@mkdir -p $(@D)
	cd $(@D) && POWER_RUN=$(abspath $(MEASURE_POWER)) POWER_OUT=$(abspath $@) \
	  $(MEASURE_STA) $(abspath eco/power/vt_probe.tcl) > vt.log 2>&1 \
	  || { grep -E "ERROR|^Error" vt.log | tail -5; exit 1; }

MEASURE_TABLE_INPUTS = --report $(MEASURE_POWER)/report.json $(MEASURE_SIGNOFF)/report.json \
  --instances $(MEASURE_POWER)/power/instances.tsv --def $(MEASURE_DEF) --lef $(MEASURE_LEF) \
  --new-registers $(MEASURE_NEW_FLOPS)
MEASURE_MODES = $(MEASURE_TIMING)/func_FF.tsv $(MEASURE_TIMING)/shift_FF.tsv
MEASURE_SETUP = $(MEASURE_TIMING)/func_SS.tsv $(MEASURE_TIMING)/shift_SS.tsv

power-tables: $(MEASURE_POWER)/report.json $(MEASURE_MODES) $(MEASURE_SETUP) $(MEASURE_BUILD)/vt.tsv
	$(PYTHON) eco/power/power_tables.py $(MEASURE_TABLE_INPUTS) --hold $(MEASURE_MODES) \
	  --setup $(MEASURE_SETUP) --vt $(MEASURE_BUILD)/vt.tsv --out $(MEASURE_TABLES)

# The tables must fail on an unknown cell, a missing column, a mode that lost padded pins and an
# area that sign-off does not give.
MEASURE_CASES = $(MEASURE_BUILD)/cases

power-tables-case: $(MEASURE_POWER)/report.json $(MEASURE_MODES)
	@mkdir -p $(MEASURE_CASES)
	sed -f tests/cases/power_unknown_cell.sed $(MEASURE_POWER)/power/instances.tsv > $(MEASURE_CASES)/unknown_cell.tsv
	sed -f tests/cases/power_no_total.sed $(MEASURE_POWER)/power/instances.tsv > $(MEASURE_CASES)/no_total.tsv
	sed -f tests/cases/power_hold_lost_rows.sed $(MEASURE_TIMING)/shift_FF.tsv > $(MEASURE_CASES)/shift_FF.tsv
	failed=0; \
	for case in "unknown_cell:--instances $(MEASURE_CASES)/unknown_cell.tsv:no SIZE" \
	  "no_total:--instances $(MEASURE_CASES)/no_total.tsv:columns" \
	  "lost_rows:--hold $(MEASURE_TIMING)/func_FF.tsv $(MEASURE_CASES)/shift_FF.tsv:different pads or pins" \
	  "area:--report $(MEASURE_POWER)/report.json tests/cases/power_area_report.json:cell_area_um2"; do \
	  IFS=: read name change expect <<< "$$case"; \
	  status=0; $(PYTHON) eco/power/power_tables.py $(MEASURE_TABLE_INPUTS) $$change \
	    --out $(MEASURE_CASES)/$$name > $(MEASURE_CASES)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$$expect" $(MEASURE_CASES)/$$name.log; then \
	    echo "power-tables-case: $$name fails, as it must: $$(tail -1 $(MEASURE_CASES)/$$name.log)"; \
	  else echo "power-tables-case: $$name gave exit $$status"; failed=1; fi; \
	done; exit $$failed
