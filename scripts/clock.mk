# Clock tree figures and checks of a layout, from the project's root (included by the Makefile)

.PHONY: clock-report gate-share enable-slack utilization vt-share clock-slew clock-checks clock-checks-case

# Clock tree figures of the routed layout, one run per mode and corner. On the tree stage's
# database, CLOCK_PARASITICS=placement prices the wires at the rate the stage balances with.
CLOCK_DB ?= $(PNR_BUILD)/txs_eco.odb
CLOCK_PARASITICS ?= extract
CLOCK_WIRE_RC = $(foreach part,RES CAP,CLOCK_WIRE_$(part)=$(shell sed -n 's/^export CTS_BALANCE_WIRE_$(part) = //p' flow/config.mk))
CLOCK_RUNS = $(PNR_BUILD)/clock/$(basename $(notdir $(CLOCK_DB)))
CLOCK_MEASURE_CMD = $(or $(LAYOUT_CMD),openroad -no_init -exit)
CLOCK_SDC_FILES = constraints/txs_func.sdc constraints/txs_shift.sdc
CLOCK_CHECKS = clock-report gate-share enable-slack utilization vt-share clock-slew
CLOCK_CASE = tests/cases/clock_bad

$(CLOCK_RUNS)/%.tsv: $(CLOCK_DB) scripts/clock_measure.tcl flow/clock_sinks.tcl $(CLOCK_SDC_FILES)
	@mkdir -p $(@D)
	rm -f $@
	CLOCK_DB=$(CLOCK_DB) CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CLOCK_SDC=constraints/txs_$(word 1,$(subst _, ,$*)).sdc CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
	  $(CLOCK_WIRE_RC) CLOCK_OUT=$@.part $(CLOCK_MEASURE_CMD) scripts/clock_measure.tcl > $(CLOCK_RUNS)/$*.log 2>&1 \
	  || { grep -E "ERROR|^Error" $(CLOCK_RUNS)/$*.log | tail -5; exit 1; }
	mv $@.part $@

CLOCK_DATA = $(foreach run,func_SS func_FF shift_SS shift_FF,$(CLOCK_RUNS)/$(run).tsv)
CLOCK_REPORT = $(PYTHON) scripts/clock_report.py

# The clock tree report for integration fails where insertion or skew misses its limit at SS.
clock-report: $(CLOCK_DATA)
	$(CLOCK_REPORT) insertion --runs $(CLOCK_RUNS) --out $(CLOCK_RUNS)/clock_tree.rst
	@echo "clock-report: $(CLOCK_RUNS)/clock_tree.rst"

gate-share enable-slack utilization vt-share clock-slew: $(CLOCK_DATA)
	$(CLOCK_REPORT) $(patsubst enable-slack,enables,$@) --runs $(CLOCK_RUNS) --sdc $(CLOCK_SDC_FILES)

clock-checks: $(CLOCK_CHECKS)

# Every check must fail on the figures of a layout that misses all its targets.
clock-checks-case:
	@for check in insertion gate-share enables utilization vt-share clock-slew; do \
	  status=0; $(PYTHON) scripts/clock_report.py $$check --runs $(CLOCK_CASE) \
	    --sdc $(CLOCK_CASE)/limits.sdc > /dev/null || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "clock-checks-case: $$check fails on the bad layout, as it must"; \
	  else echo "clock-checks-case: $$check gave exit $$status on the bad layout"; exit 1; fi; done

