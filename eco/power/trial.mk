# Timing and power of a power ECO trial's routed layout

SHELL := /bin/bash
.DEFAULT_GOAL := trial
include tools/tools.mk

$(if $(FLOW_HOME),,$(error trial: FLOW_HOME is not set))

# The layout router's database of the trial, the ECO's last step by default
TRIAL_ODB ?= build/pnr/txs_power.odb
TRIAL_OUT ?= build/power/trial
# Release 1.2's sign-off run, for its port loads, macro views and workload activity
TRIAL_SIGNOFF ?= build/signoff/txs_refill
TRIAL_THREADS ?= 4
TRIAL_STA = openroad -no_init -no_splash -threads $(TRIAL_THREADS) -exit
TRIAL_PLATFORM = $(FLOW_HOME)/platforms/asap7
TRIAL_LEFS = $(TRIAL_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(TRIAL_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TRIAL_PLATFORM)/lef/fakeram_256x128.lef $(TRIAL_PLATFORM)/lef/fakeregfile_128x64.lef
TRIAL_RUNS = func_SS func_FF shift_SS shift_FF
TRIAL_ACTIVITY_INPUTS = $(TRIAL_SIGNOFF)/power/ports.sdc $(TRIAL_SIGNOFF)/activity/activity.tcl

.PHONY: trial trial-case

trial: $(foreach run,$(TRIAL_RUNS),$(TRIAL_OUT)/$(run).tsv) $(TRIAL_OUT)/power.tsv
	@cat $(TRIAL_OUT)/power.tsv
	@cat $(foreach run,$(TRIAL_RUNS),$(TRIAL_OUT)/$(run).tsv) | sort -u

# DEF, extraction and database
# The router's database can be read only by the router, so OpenROAD gets the layout as DEF.
$(TRIAL_OUT)/layout.def: $(TRIAL_ODB)
	@mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl \
	  > $(TRIAL_OUT)/def.log 2>&1 || { tail -5 $(TRIAL_OUT)/def.log; exit 1; }

$(TRIAL_OUT)/layout_open.spef: $(TRIAL_OUT)/layout.def flow/extract_open.tcl
	EXTRACT_LEFS='$(TRIAL_LEFS)' EXTRACT_DEF=$< EXTRACT_RULES=$(TRIAL_PLATFORM)/rcx_patterns.rules \
	  EXTRACT_SPEF=$@ $(TRIAL_STA) flow/extract_open.tcl > $(TRIAL_OUT)/extract.log 2>&1 \
	  || { tail -5 $(TRIAL_OUT)/extract.log; exit 1; }

$(TRIAL_OUT)/layout.odb: $(TRIAL_OUT)/layout.def eco/power/trial_db.tcl
	TRIAL_LEFS='$(TRIAL_LEFS)' TRIAL_DEF=$< TRIAL_DB=$@ $(TRIAL_STA) eco/power/trial_db.tcl \
	  > $(TRIAL_OUT)/db.log 2>&1 || { tail -5 $(TRIAL_OUT)/db.log; exit 1; }

# Worst setup and hold per mode and corner on that extraction
$(TRIAL_OUT)/%.tsv: $(TRIAL_OUT)/layout.odb $(TRIAL_OUT)/layout_open.spef flow/route_slack.tcl flow/corner_libs.tcl
	SLACK_DB=$< SLACK_SPEF=$(TRIAL_OUT)/layout_open.spef SLACK_MODE=$(word 1,$(subst _, ,$*)) \
	  SLACK_CORNER=$(word 2,$(subst _, ,$*)) SLACK_SDC=constraints/txs_$(word 1,$(subst _, ,$*)).sdc \
	  SLACK_OUT=$@ $(TRIAL_STA) flow/route_slack.tcl > $(TRIAL_OUT)/$*.log 2>&1 \
	  || { grep -E "ERROR|^Error" $(TRIAL_OUT)/$*.log | tail -5; exit 1; }

# Power at the sustained workload and cell area
$(TRIAL_OUT)/power.tsv: $(TRIAL_OUT)/layout.odb $(TRIAL_OUT)/layout_open.spef $(TRIAL_ACTIVITY_INPUTS) \
    eco/power/trial_power.tcl eco/power/power_session.tcl
	TRIAL_DB=$< TRIAL_SPEF=$(TRIAL_OUT)/layout_open.spef TRIAL_SIGNOFF=$(TRIAL_SIGNOFF) TRIAL_OUT=$(TRIAL_OUT) \
	  $(TRIAL_STA) eco/power/trial_power.tcl > $(TRIAL_OUT)/power.log 2>&1 \
	  || { grep -E "ERROR|^Error" $(TRIAL_OUT)/power.log | tail -5; exit 1; }

# The power step must fail when a new hold cell finds no activity. The broken activity file keeps
# the ports and drops every pin inside the block.
TRIAL_CASE = $(TRIAL_OUT)/activity_case

trial-case: $(TRIAL_OUT)/layout.odb $(TRIAL_OUT)/layout_open.spef $(TRIAL_ACTIVITY_INPUTS)
	rm -rf $(TRIAL_CASE)
	mkdir -p $(TRIAL_CASE)/activity
	ln -s $(abspath $(TRIAL_SIGNOFF))/power $(TRIAL_CASE)/power
	sed -f tests/cases/trial_activity_no_pins.sed $(TRIAL_SIGNOFF)/activity/activity.tcl \
	  > $(TRIAL_CASE)/activity/activity.tcl
	status=0; TRIAL_DB=$< TRIAL_SPEF=$(TRIAL_OUT)/layout_open.spef TRIAL_SIGNOFF=$(TRIAL_CASE) \
	  TRIAL_OUT=$(TRIAL_CASE) $(TRIAL_STA) eco/power/trial_power.tcl > $(TRIAL_CASE)/power.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "have no activity" $(TRIAL_CASE)/power.log; then \
	  echo "trial-case: $$(grep -m1 'have no activity' $(TRIAL_CASE)/power.log), as it must"; \
	else echo "trial-case: exit $$status on the activity without pins"; exit 1; fi
