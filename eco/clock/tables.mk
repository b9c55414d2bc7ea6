# Release 1.3 against release 1.4: the README's figures, the ECO's changes, clock capacitance by class

CLOCKFIX_START_CLOCK = $(CLOCKFIX_BUILD)/start_clock
CLOCKFIX_TABLES = $(CLOCKFIX_BUILD)/tables
CLOCKFIX_BEFORE_AFTER = $(CLOCKFIX_BUILD)/before_after
CLOCKFIX_SIGNOFF_REPORT ?= build/signoff/txs_clock/report.json
CLOCKFIX_CLOCK_RUNS = $(foreach run,func_SS func_FF shift_SS shift_FF,$(1)/$(run).tsv)

.PHONY: clockfix-table clockfix-table-case

# Release 1.4's clock runs are clockfix-checks' own, so this target goes after it. Both databases
# are taken as they stand: -o keeps the sub-make from building either again, because the table
# must describe exactly the layouts that were checksummed and signed off.
CLOCKFIX_TABLE_INPUTS = --names "release 1.3" "release 1.4" \
  --record runs/signoff.csv --record-name txs_power \
  --report $(CLOCKFIX_SIGNOFF_REPORT) --report-name txs_clock \
  --before-clock $(CLOCKFIX_START_CLOCK) --after-clock $(CLOCKFIX_BUILD)/clock \
  --before-eco $(POWER_REPORT) --after-eco $(CLOCKFIX_REPORT) --steps $(CLOCKFIX_STEP_REPORTS) \
  --classes $(CLOCKFIX_TABLES)/tables/clock_classes.tsv

clockfix-table:
	$(MAKE) --no-print-directory -o $(POWER_ODB) -o $(CLOCKFIX_ODB) $(call CLOCKFIX_CLOCK_RUNS,$(CLOCKFIX_START_CLOCK)) \
	  $(basename $(CLOCKFIX_DEF))_open.spef CLOCK_DB=$(POWER_ODB) CLOCK_RUNS=$(CLOCKFIX_START_CLOCK)
	$(MAKE) --no-print-directory -f eco/clock/measure.mk clock-tables CLOCK_OUT=$(CLOCKFIX_TABLES) \
	  CLOCK_BEFORE_NAME="release 1.3" CLOCK_BEFORE_DEF=$(POWER_DEF) CLOCK_BEFORE_TABLE=$(CLOCKFIX_START_CLOCK)/func_SS.tsv \
	  CLOCK_AFTER_NAME="release 1.4" CLOCK_AFTER_DEF=$(CLOCKFIX_DEF) CLOCK_AFTER_TABLE=$(CLOCKFIX_BUILD)/clock/func_SS.tsv \
	  > $(CLOCKFIX_TABLES).log 2>&1 || { tail -5 $(CLOCKFIX_TABLES).log; exit 1; }
	$(PYTHON) eco/clock/before_after.py $(CLOCKFIX_TABLE_INPUTS) --out $(CLOCKFIX_BEFORE_AFTER)

# A sign-off report without the logic power must stop the table.
CLOCKFIX_TABLE_CASES = $(CLOCKFIX_BUILD)/table_cases

clockfix-table-case: clockfix-table
	@mkdir -p $(CLOCKFIX_TABLE_CASES)
	sed -f tests/cases/clock_before_after_no_logic_power.sed $(CLOCKFIX_SIGNOFF_REPORT) \
	  > $(CLOCKFIX_TABLE_CASES)/report.json
	@status=0; $(PYTHON) eco/clock/before_after.py $(CLOCKFIX_TABLE_INPUTS) \
	  --report $(CLOCKFIX_TABLE_CASES)/report.json --out $(CLOCKFIX_TABLE_CASES)/before_after \
	  > $(CLOCKFIX_TABLE_CASES)/no_logic_power.log 2>&1 || status=$$?; \
	if [ $$status -eq 2 ] && grep -q "has no figure logic_power_mw" $(CLOCKFIX_TABLE_CASES)/no_logic_power.log; then \
	  echo "clockfix-table-case: the report without logic_power_mw fails, as it must: $$(tail -1 $(CLOCKFIX_TABLE_CASES)/no_logic_power.log)"; \
	else echo "clockfix-table-case: the report without logic_power_mw gave exit $$status"; \
	  tail -3 $(CLOCKFIX_TABLE_CASES)/no_logic_power.log; exit 1; fi
