# A routed layout timed at a speed grade's core_clk period: setup endpoints by class, shift and hold

SHELL := /bin/bash
PYTHON ?= python3

GRADE_MEASURE_DB ?= build/pnr/txs_clock.odb
GRADE_MEASURE_SPEF ?= build/signoff/txs_clock/parasitics/SS.spef
GRADE_MEASURE_FF_SPEF ?= $(dir $(GRADE_MEASURE_SPEF))FF.spef
GRADE_MEASURE_OUT ?= build/grade/measure
GRADE_MEASURE_PERIOD ?= 1000
GRADE_MEASURE_THREADS ?= 4

# OpenROAD reads the DEF beside the router's database, whose schema is newer than its own.
GRADE_MEASURE_LAYOUT = $(basename $(GRADE_MEASURE_DB)).def
GRADE_MEASURE_LIBS = $(GRADE_MEASURE_OUT)/liberty
GRADE_MEASURE_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The product's own period is timed with TXS_CORE_PERIOD unset, as sign-off times it.
GRADE_MEASURE_PRODUCT_PERIOD = 1111
GRADE_MEASURE_RUNS = $(foreach run,func_SS shift_SS func_FF shift_FF,$(run)_$(GRADE_MEASURE_PERIOD)) \
  func_SS_$(GRADE_MEASURE_PRODUCT_PERIOD)

.PHONY: grade-tables grade-classes-case
.NOTPARALLEL:

$(if $(FLOW_HOME),,$(error grade tables: FLOW_HOME is not set))

# sequential views without the clock gates' when condition on CLK to GCLK, as sign-off reads them
$(GRADE_MEASURE_LIBS)/%.lib: $(GRADE_MEASURE_NLDM)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.part
	mv $@.part $@

grade_measure_libs = $(foreach vt,RVT LVT SLVT,$(GRADE_MEASURE_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# a run is MODE_CORNER_PERIOD
grade_measure_mode = $(word 1,$(subst _, ,$*))
grade_measure_corner = $(word 2,$(subst _, ,$*))
grade_measure_period = $(word 3,$(subst _, ,$*))
grade_measure_clock = $(if $(filter $(GRADE_MEASURE_PRODUCT_PERIOD),$(grade_measure_period)),env -u TXS_CORE_PERIOD,  TXS_CORE_PERIOD=$(grade_measure_period))
grade_measure_spef = $(if $(filter FF,$(grade_measure_corner)),$(GRADE_MEASURE_FF_SPEF),$(GRADE_MEASURE_SPEF))

$(GRADE_MEASURE_OUT)/%.summary.tsv: $(GRADE_MEASURE_LAYOUT) $(GRADE_MEASURE_SPEF) $(GRADE_MEASURE_FF_SPEF) \
  grade/measure.tcl grade/classes.py flow/corner_libs.tcl constraints/txs_func.sdc constraints/txs_shift.sdc \
  $(call grade_measure_libs,SS) $(call grade_measure_libs,FF)
	@mkdir -p $(@D)
	$(grade_measure_clock) MEASURE_MODE=$(grade_measure_mode) MEASURE_CORNER=$(grade_measure_corner) \
	  MEASURE_DB=$(GRADE_MEASURE_LAYOUT) MEASURE_SPEF=$(grade_measure_spef) MEASURE_LIBS=$(GRADE_MEASURE_LIBS) \
	  MEASURE_OUT=$(GRADE_MEASURE_OUT)/$* MEASURE_PYTHON=$(PYTHON) \
	  MEASURE_CLASSES=$(if $(filter func_SS_$(GRADE_MEASURE_PERIOD),$*),grade/classes.py) \
	  openroad -no_init -no_splash -threads $(GRADE_MEASURE_THREADS) -exit grade/measure.tcl \
	  > $(GRADE_MEASURE_OUT)/$*.log 2>&1 || { grep -E "ERROR|^Error" $(GRADE_MEASURE_OUT)/$*.log | tail -5; exit 1; }

$(GRADE_MEASURE_OUT)/classes.tsv: $(GRADE_MEASURE_OUT)/func_SS_$(GRADE_MEASURE_PERIOD).summary.tsv grade/classes.py
	$(PYTHON) grade/classes.py $(GRADE_MEASURE_OUT)/func_SS_$(GRADE_MEASURE_PERIOD).endpoints.tsv --out $(GRADE_MEASURE_OUT) \
	  > /dev/null

$(GRADE_MEASURE_OUT)/summary.tsv: $(foreach run,$(GRADE_MEASURE_RUNS),$(GRADE_MEASURE_OUT)/$(run).summary.tsv)
	{ head -1 $<; for table in $^; do tail -n +2 $$table; done; } > $@

grade-tables: $(GRADE_MEASURE_OUT)/summary.tsv $(GRADE_MEASURE_OUT)/classes.tsv
	@column -t -s $$'\t' $(GRADE_MEASURE_OUT)/summary.tsv
	@echo
	@column -t -s $$'\t' $(GRADE_MEASURE_OUT)/classes.tsv

# The class script must refuse a cut stage, a table without endpoints or die line, and a missing table.
GRADE_MEASURE_CASES = tests/cases/grade_classes_bad

grade-classes-case:
	@mkdir -p $(GRADE_MEASURE_OUT)/cases
	failed=0; \
	for case in "stage_cut.tsv:is not instance|cell|delay|wire|x|y" "no_endpoints.tsv:no endpoints" \
	  "no_die.tsv:line 1 is not" "missing.tsv:No such file"; do \
	  table=$${case%%:*}; expect=$${case#*:}; \
	  status=0; $(PYTHON) grade/classes.py $(GRADE_MEASURE_CASES)/$$table > $(GRADE_MEASURE_OUT)/cases/$$table.log 2>&1 \
	    || status=$$?; \
	  if [ $$status -eq 1 ] && grep -qF "$$expect" $(GRADE_MEASURE_OUT)/cases/$$table.log; then \
	    echo "grade-classes-case: $$table fails, as it must: $$(tail -1 $(GRADE_MEASURE_OUT)/cases/$$table.log)"; \
	  else echo "grade-classes-case: $$table gave exit $$status"; failed=1; fi; \
	done; \
	head -3 $(GRADE_MEASURE_CASES)/stage_cut.tsv > $(GRADE_MEASURE_OUT)/cases/stage_cut_head.tsv; \
	if $(PYTHON) grade/classes.py $(GRADE_MEASURE_OUT)/cases/stage_cut_head.tsv > /dev/null; then \
	  echo "grade-classes-case: stage_cut.tsv before its bad line is read"; \
	else echo "grade-classes-case: stage_cut.tsv before its bad line fails too"; failed=1; fi; \
	exit $$failed
