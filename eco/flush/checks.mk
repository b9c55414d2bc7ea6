# The project's own checks on release 1.1's layout, with outputs of their own beside release 1.0's
# (included by eco/flush/flush.mk)

FLUSH_ODB = $(PNR_BUILD)/txs_flush.odb
FLUSH_DEF = $(PNR_BUILD)/txs_flush.def
FLUSH_DESIGN = $(FLUSH_BUILD)/src/design.json
FLUSH_NEW_FLOPS = $(FLUSH_BUILD)/new_flops.tsv
FLUSH_REPORT = $(PNR_BUILD)/reports/asap7/txs/flush/flush_eco.rpt
FLUSH_VIEWS_DIR = build/views_flush

# chain file
# The ECO appends its new registers to released chains, so the released chain file with those
# registers added describes its layout. The case swaps two of them and must fail the shift.
FLUSH_CHECKS_DIR = $(FLUSH_BUILD)/checks
FLUSH_CHAINS = $(FLUSH_CHECKS_DIR)/scan_chains.tsv
FLUSH_CHAIN_CASE = $(FLUSH_CHECKS_DIR)/scan_chain_new_flops.txt

$(FLUSH_CHAINS): $(PNR_BUILD)/scan_chains.tsv $(FLUSH_NEW_FLOPS) eco/flush/chains.py
	$(PYTHON) eco/flush/chains.py --chains $(PNR_BUILD)/scan_chains.tsv --new $(FLUSH_NEW_FLOPS) \
	  --out $@ --case $(FLUSH_CHAIN_CASE)

# cell census
# Both layouts side by side. The cells that the census gives the ECO must be the ones that the
# ECO's report says it added.
FLUSH_CENSUS = $(FLUSH_BUILD)/census

.PHONY: flush-census flush-census-case flush-checks

flush-census: $(FLUSH_START_DEF) $(FLUSH_DEF) $(FLUSH_NEW_FLOPS)
	$(PYTHON) flow/cell_census.py --defs $(FLUSH_START_DEF) $(FLUSH_DEF) --out $(FLUSH_CENSUS) --hold-endpoints \
	  --new-registers $(FLUSH_NEW_FLOPS)
	grep -E '^(cells|fill|nets) ' $(FLUSH_REPORT)
	added=$$(sed -n 's/^cells added: //p' $(FLUSH_REPORT)); \
	counted=$$(awk -F'\t' '$$1 ~ /^functional ECO: (new registers|cells)$$/ { sum += $$3 } END { print sum + 0 }' \
	  $(FLUSH_CENSUS)/census.tsv); \
	[ -n "$$added" ] && [ "$$added" -eq "$$counted" ] \
	  || { echo "flush-census: the ECO's report adds '$$added' cells, the census finds $$counted"; exit 1; }; \
	echo "flush-census: the census finds the $$added cells that the ECO added"

flush-census-case:
	@mkdir -p $(FLUSH_BUILD)
	status=0; $(PYTHON) flow/cell_census.py --defs tests/cases/census_bad/txs_place.def \
	  --out $(FLUSH_BUILD)/census_case --new-registers $(FLUSH_NEW_FLOPS) > $(FLUSH_BUILD)/census_case.log || status=$$?; \
	grep "fits no cause" $(FLUSH_BUILD)/census_case.log; \
	if [ $$status -eq 1 ]; then echo "flush-census-case: the bad layout fails, as it must"; \
	else echo "flush-census-case: exit $$status on the bad layout"; exit 1; fi

# Release 1.0's rules, pointed at the ECO's layout, its patched sources and its chain file
FLUSH_SLACK_RUNS = $(FLUSH_BUILD)/slack
FLUSH_SLACK_MODES = func_SS func_FF shift_SS shift_FF

FLUSH_CHECK_SETTINGS = \
  CHECK_DESIGN=$(FLUSH_DESIGN) CHECK_DB=$(FLUSH_ODB) CHECK_CHAINS=$(FLUSH_CHAINS) CHECKS_DIR=$(FLUSH_CHECKS_DIR) \
  SCAN_CASES="$(wildcard tests/cases/scan_chain_*.txt) $(FLUSH_CHAIN_CASE)" \
  CLOCK_DB=$(FLUSH_ODB) CLOCK_RUNS=$(FLUSH_BUILD)/clock \
  CLOCK_DOC=$(FLUSH_BUILD)/clock_tree/clock_tree.rst CLOCK_DOC_IMAGE=$(FLUSH_BUILD)/clock_tree/clock_tree.png \
  CLOCK_SIGNOFF_REPORT=build/signoff/txs_flush/report.json \
  SLACK_DB=$(FLUSH_ODB) SLACK_RUNS=$(FLUSH_SLACK_RUNS) \
  SLACK_TABLES="$(foreach run,$(FLUSH_SLACK_MODES),$(FLUSH_SLACK_RUNS)/$(run).tsv)" \
  SLACK_EXPECT="$(foreach run,$(FLUSH_SLACK_MODES),$(foreach check,setup hold,$(subst _,/,$(run))/$(check)))" \
  FINAL_ODB=$(FLUSH_ODB) FINAL_DEF=$(FLUSH_DEF) FINAL_GDS=$(FLUSH_GDS) \
  VIEWS_DIR=$(FLUSH_VIEWS_DIR) VIEWS_CHECK_DIR=$(FLUSH_BUILD)/views_check

# The floorplan check and picture are left out: they judge the placement stage, which the ECO
# keeps, and its frozen table holds the layout to it.
FLUSH_OWN_CHECKS = $(FLUSH_CHAINS) flush-census flush-census-case route-slack clock-checks checks views views-check \
  views-cases clock-tree-report

# Every check runs, and the target fails if any of them failed.
flush-checks:
	$(MAKE) --no-print-directory -k $(FLUSH_OWN_CHECKS) $(FLUSH_CHECK_SETTINGS) \
	  || { echo "flush-checks: a check above failed"; exit 1; }
