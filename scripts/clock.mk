# Clock tree figures and checks of a layout, from the project's root (included by the Makefile)

.PHONY: clock-report gate-share enable-slack utilization vt-share clock-slew clock-checks clock-checks-case \
  clock-tree-report floorplan-image

# Clock tree figures of the routed layout, one run per mode and corner. On the tree stage's
# database, CLOCK_PARASITICS=placement prices the wires at the rate the stage balances with.
CLOCK_DB ?= $(PNR_BUILD)/txs_eco.odb
CLOCK_DEF ?= $(basename $(CLOCK_DB)).def
# A routed layout is measured on OpenROAD's extraction, as sign-off extracts it; the router's own
# extraction gives the SRAM clock pins 12 to 20 ps earlier.
CLOCK_SPEF ?= $(basename $(CLOCK_DB))_open.spef
CLOCK_PARASITICS ?= spef:$(CLOCK_SPEF)
CLOCK_WIRE_RC = $(foreach part,RES CAP,CLOCK_WIRE_$(part)=$(shell sed -n 's/^export CTS_BALANCE_WIRE_$(part) = //p' flow/config.mk))
CLOCK_RUNS = $(PNR_BUILD)/clock/$(basename $(notdir $(CLOCK_DB)))
CLOCK_MEASURE_CMD = $(or $(LAYOUT_CMD),openroad -no_init -exit)
CLOCK_SDC_FILES = constraints/txs_func.sdc constraints/txs_shift.sdc
CLOCK_CHECKS = clock-report gate-share enable-slack utilization vt-share clock-slew
CLOCK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CLOCK_LEFS = $(CLOCK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(CLOCK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CLOCK_PLATFORM)/lef/fakeram_256x128.lef $(CLOCK_PLATFORM)/lef/fakeregfile_128x64.lef

$(CLOCK_RUNS)/%.tsv: $(CLOCK_DB) $(if $(filter spef:%,$(CLOCK_PARASITICS)),$(CLOCK_SPEF)) scripts/clock_measure.tcl flow/corner_libs.tcl \
  flow/clock_sinks.tcl $(CLOCK_SDC_FILES)
	@mkdir -p $(@D)
	rm -f $@
	CLOCK_DB=$(CLOCK_DB) CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CLOCK_SDC=constraints/txs_$(word 1,$(subst _, ,$*)).sdc CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
	  $(CLOCK_WIRE_RC) CLOCK_OUT=$@.part \
	  $(CLOCK_MEASURE_CMD) scripts/clock_measure.tcl > $(CLOCK_RUNS)/$*.log 2>&1 \
	  || { grep -E "ERROR|^Error" $(CLOCK_RUNS)/$*.log | tail -5; exit 1; }
	mv $@.part $@

CLOCK_DATA = $(foreach run,func_SS func_FF shift_SS shift_FF,$(CLOCK_RUNS)/$(run).tsv)
CLOCK_REPORT = $(PYTHON) scripts/clock_report.py

# Insertion, skew and late arrival of core_clk, all judged before the target fails. With a key
# set, a late-arrival miss listed in signoff/pending as own:KEY:late-arrival does not fail.
CLOCK_PENDING_KEY ?=

clock-report: $(CLOCK_DATA)
	status=0; \
	$(CLOCK_REPORT) insertion --runs $(CLOCK_RUNS) || status=1; \
	$(CLOCK_REPORT) skew --runs $(CLOCK_RUNS) || status=1; \
	$(CLOCK_REPORT) late --runs $(CLOCK_RUNS) \
	  $(if $(CLOCK_PENDING_KEY),--pending signoff/pending --key $(CLOCK_PENDING_KEY)) || status=1; \
	[ $$status -eq 0 ]

gate-share enable-slack utilization vt-share clock-slew: $(CLOCK_DATA)
	$(CLOCK_REPORT) $(patsubst enable-slack,enables,$@) --runs $(CLOCK_RUNS) --sdc $(CLOCK_SDC_FILES)

clock-checks: $(CLOCK_CHECKS)

# Clock tree report for integration, with its picture. It is written whether or not the layout
# meets the targets, and lists the ones it misses.
CLOCK_DOC = doc/clock_tree.rst
CLOCK_DOC_IMAGE = doc/clock_tree.png
CLOCK_SIGNOFF_REPORT ?= build/signoff/txs/report.json
CLOCK_LAYOUT_NAME ?= $(CLOCK_DB)

clock-tree-report: $(CLOCK_DATA) $(CLOCK_DEF)
	@mkdir -p $(dir $(CLOCK_DOC_IMAGE))
	$(PYTHON) scripts/floorplan_image.py --def $(CLOCK_DEF) --lef $(CLOCK_LEFS) --color gate \
	  --leaves $(CLOCK_RUNS)/func_SS.tsv --out $(CLOCK_DOC_IMAGE)
	$(CLOCK_REPORT) document --runs $(CLOCK_RUNS) --sdc $(CLOCK_SDC_FILES) --def $(CLOCK_DEF) --lef $(CLOCK_LEFS) \
	  --image $(notdir $(CLOCK_DOC_IMAGE)) --signoff-report $(CLOCK_SIGNOFF_REPORT) --layout-name $(CLOCK_LAYOUT_NAME) \
	  --out $(CLOCK_DOC) \
	  --generator "make clock-tree-report (scripts/clock_report.py, picture by scripts/floorplan_image.py)"

# Floorplan picture of the README: cells by unit, macros and the trunk
FLOORPLAN_IMAGE = runs/txs_floorplan.png

floorplan-image: $(CLOCK_DEF)
	$(PYTHON) scripts/floorplan_image.py --def $(CLOCK_DEF) --lef $(CLOCK_LEFS) --color unit --out $(FLOORPLAN_IMAGE)

# Every check must fail on the figures of a layout that misses all its targets, with exactly the
# failures that the case lists, and must refuse a run that was cut short.
CLOCK_CASE = tests/cases/clock_bad
CLOCK_CUT_CASE = tests/cases/clock_cut
CLOCK_CASE_LOG = $(PNR_BUILD)/clock/case/checks.log

# A late-arrival miss listed in a pending list passes, and a listed row with nothing failing under
# it fails. Rows of other keys change nothing, and a list that cannot be read cannot be judged.
CLOCK_LATE_PASS = tests/cases/clock_late_pass
CLOCK_LATE_PENDING = tests/cases/clock_late_pending.txt

# late_case RUNS,OPTIONS,EXIT,LINE: the late check on a case's figures gives the exit and the line
late_case = status=0; $(CLOCK_REPORT) late --runs $(1) $(2) > $(CLOCK_CASE_LOG) 2>&1 || status=$$?; \
	if [ $$status -eq $(3) ] && grep -qF '$(4)' $(CLOCK_CASE_LOG); then \
	  echo "clock-checks-case: late on $(notdir $(1)) $(2): exit $(3), $(4)"; \
	else echo "clock-checks-case: late on $(notdir $(1)) $(2) gave exit $$status"; tail -3 $(CLOCK_CASE_LOG); exit 1; fi

clock-checks-case:
	@mkdir -p $(dir $(CLOCK_CASE_LOG))
	@for check in insertion skew late gate-share enables utilization vt-share clock-slew; do \
	  status=0; $(CLOCK_REPORT) $$check --runs $(CLOCK_CASE) --sdc $(CLOCK_CASE)/limits.sdc \
	    > $(CLOCK_CASE_LOG) 2>&1 || status=$$?; \
	  [ $$status -eq 1 ] || { echo "clock-checks-case: $$check gave exit $$status on the bad layout"; exit 1; }; \
	  grep "^FAIL $$check:" $(CLOCK_CASE_LOG) | sed 's/^FAIL //' | sort > $(CLOCK_CASE_LOG).found; \
	  grep "^$$check:" $(CLOCK_CASE)/expected.txt | sort > $(CLOCK_CASE_LOG).expected; \
	  cmp -s $(CLOCK_CASE_LOG).found $(CLOCK_CASE_LOG).expected \
	    || { echo "clock-checks-case: $$check failed otherwise than expected"; \
	         diff $(CLOCK_CASE_LOG).expected $(CLOCK_CASE_LOG).found; exit 1; }; \
	  echo "clock-checks-case: $$check fails on the bad layout, as it must ($$(wc -l < $(CLOCK_CASE_LOG).found) failures)"; \
	done
	@status=0; $(CLOCK_REPORT) gate-share --runs $(CLOCK_CUT_CASE) > $(CLOCK_CASE_LOG) 2>&1 || status=$$?; \
	[ $$status -eq 2 ] || { echo "clock-checks-case: a run cut short gave exit $$status"; exit 1; }; \
	echo "clock-checks-case: a run cut short cannot be judged, as it must ($$(tail -1 $(CLOCK_CASE_LOG)))"
	@$(call late_case,$(CLOCK_CASE),--pending $(CLOCK_LATE_PENDING) --key case,0,late: OPEN)
	@grep "^LISTED late:" $(CLOCK_CASE_LOG) | sed 's/^LISTED //; s/ (own:case:late-arrival: .*)$$//' | sort \
	  > $(CLOCK_CASE_LOG).found; \
	grep "^late:" $(CLOCK_CASE)/expected.txt | sort > $(CLOCK_CASE_LOG).expected; \
	cmp -s $(CLOCK_CASE_LOG).found $(CLOCK_CASE_LOG).expected \
	  || { echo "clock-checks-case: the listed misses are not the bad layout's"; \
	       diff $(CLOCK_CASE_LOG).expected $(CLOCK_CASE_LOG).found; exit 1; }
	@$(call late_case,$(CLOCK_CASE),--pending $(CLOCK_LATE_PENDING) --key absent,1,late: FAIL)
	@$(call late_case,$(CLOCK_LATE_PASS),,0,late: PASS)
	@$(call late_case,$(CLOCK_LATE_PASS),--pending $(CLOCK_LATE_PENDING) --key case,1,FAIL late: nothing fails under own:case:late-arrival; remove the row)
	@$(call late_case,$(CLOCK_CASE),--pending $(CLOCK_LATE_PASS)/absent --key case,2,late: cannot judge)
