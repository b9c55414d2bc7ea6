# The project's own checks on a functional ECO's layout, with outputs of their own beside release
# 1.0's; functional_eco_checks NAME,PREFIX, after functional_eco (eco/flush/release.mk)

define functional_eco_checks

$(2)_DESIGN = $$($(2)_BUILD)/src/design.json
$(2)_VIEWS_DIR = build/views_$(1)

# chain file
# The ECO appends its new registers to the start layout's chains, so that chain file with those
# registers added describes its layout. The case swaps two of them and must fail the shift.
$(2)_CHECKS_DIR = $$($(2)_BUILD)/checks
$(2)_CHAINS = $$($(2)_CHECKS_DIR)/scan_chains.tsv
$(2)_CHAIN_CASE = $$($(2)_CHECKS_DIR)/scan_chain_new_flops.txt

$$($(2)_CHAINS): $$($(2)_START_CHAINS) $$($(2)_NEW_FLOPS) eco/flush/chains.py
	$$(PYTHON) eco/flush/chains.py --chains $$($(2)_START_CHAINS) --new $$($(2)_NEW_FLOPS) \
	  --out $$@ --case $$($(2)_CHAIN_CASE)

# cell census
# Both layouts side by side. The cells that the census gives the ECO must be the ones that the
# ECO's report says it added.
$(2)_CENSUS = $$($(2)_BUILD)/census

.PHONY: $(1)-census $(1)-census-case $(1)-checks

$(1)-census: $$($(2)_START_DEF) $$($(2)_DEF) $$($(2)_NEW_FLOPS)
	$$(PYTHON) $$($(2)_CENSUS_CMD) --defs $$($(2)_START_DEF) $$($(2)_DEF) --out $$($(2)_CENSUS) --hold-endpoints \
	  --new-registers $$($(2)_NEW_FLOPS)
	grep -E '^(cells|fill|nets) ' $$($(2)_REPORT)
	added=$$$$(sed -n 's/^cells added: //p' $$($(2)_REPORT)); \
	counted=$$$$(awk -F'\t' '$$$$1 ~ /^($$($(2)_CENSUS_ROWS))$$$$/ { sum += $$$$3 } END { print sum + 0 }' \
	  $$($(2)_CENSUS)/census.tsv); \
	[ -n "$$$$added" ] && [ "$$$$added" -eq "$$$$counted" ] \
	  || { echo "$(1)-census: the ECO's report adds '$$$$added' cells, the census finds $$$$counted"; exit 1; }; \
	echo "$(1)-census: the census finds the $$$$added cells that the ECO added"

$(1)-census-case:
	@mkdir -p $$($(2)_BUILD)
	status=0; $$(PYTHON) $$($(2)_CENSUS_CMD) --defs tests/cases/census_bad/txs_place.def \
	  --out $$($(2)_BUILD)/census_case --new-registers $$($(2)_NEW_FLOPS) > $$($(2)_BUILD)/census_case.log || status=$$$$?; \
	grep "fits no cause" $$($(2)_BUILD)/census_case.log; \
	if [ $$$$status -eq 1 ]; then echo "$(1)-census-case: the bad layout fails, as it must"; \
	else echo "$(1)-census-case: exit $$$$status on the bad layout"; exit 1; fi

# Release 1.0's rules, pointed at the ECO's layout, its patched sources and its chain file
$(2)_SLACK_RUNS = $$($(2)_BUILD)/slack
$(2)_SLACK_MODES = func_SS func_FF shift_SS shift_FF

$(2)_CHECK_SETTINGS = \
  CHECK_DESIGN=$$($(2)_DESIGN) CHECK_DB=$$($(2)_ODB) CHECK_CHAINS=$$($(2)_CHAINS) CHECKS_DIR=$$($(2)_CHECKS_DIR) \
  SCAN_CASES="$$(wildcard tests/cases/scan_chain_*.txt) $$($(2)_CHAIN_CASE)" \
  CLOCK_DB=$$($(2)_ODB) CLOCK_RUNS=$$($(2)_BUILD)/clock \
  CLOCK_DOC=$$($(2)_BUILD)/clock_tree/clock_tree.rst CLOCK_DOC_IMAGE=$$($(2)_BUILD)/clock_tree/clock_tree.png \
  CLOCK_SIGNOFF_REPORT=build/signoff/txs_$(1)/report.json \
  SLACK_DB=$$($(2)_ODB) SLACK_RUNS=$$($(2)_SLACK_RUNS) \
  SLACK_TABLES="$$(foreach run,$$($(2)_SLACK_MODES),$$($(2)_SLACK_RUNS)/$$(run).tsv)" \
  SLACK_EXPECT="$$(foreach run,$$($(2)_SLACK_MODES),$$(foreach check,setup hold,$$(subst _,/,$$(run))/$$(check)))" \
  FINAL_ODB=$$($(2)_ODB) FINAL_DEF=$$($(2)_DEF) FINAL_GDS=$$($(2)_GDS) \
  VIEWS_DIR=$$($(2)_VIEWS_DIR) VIEWS_CHECK_DIR=$$($(2)_BUILD)/views_check

# The floorplan check and picture are left out: they judge the placement stage, which the ECO
# keeps, and its frozen table holds the layout to it.
$(2)_OWN_CHECKS = $$($(2)_CHAINS) $(1)-census $(1)-census-case route-slack clock-checks checks views views-check \
  views-cases clock-tree-report

# Every check runs, and the target fails if any of them failed.
$(1)-checks:
	$$(MAKE) --no-print-directory -k $$($(2)_OWN_CHECKS) $$($(2)_CHECK_SETTINGS) \
	  || { echo "$(1)-checks: a check above failed"; exit 1; }
endef
