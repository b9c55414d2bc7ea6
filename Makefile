# Murmanite-TXS build, from the project's root

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
# Every release run used 8 threads; the layout's repair steps depend on the count.
THREADS ?= 8
TOP = txs
CONFIG = signoff/txs.toml

include tools/tools.mk

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAMPS = build/stamps
FUNC_SDC = constraints/txs_func.sdc
SHIFT_SDC = constraints/txs_shift.sdc

.PHONY: tool-check all rtl-lint bench model synth equiv early signoff views clean-syn FORCE
FORCE:

.DEFAULT_GOAL := all
all: synth

# content stamps
# A stamp is rewritten only when the hash of its inputs' content and settings changes, so a
# stage is redone after a real change and not after a touch or a fresh clone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# lint
rtl-lint: $(STAMPS)/lint.ok

$(STAMPS)/lint.sha: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(LINT_CMD),'$(LINT_VERSION)')

$(STAMPS)/lint.ok: $(STAMPS)/lint.sha
	$(LINT_CMD) build/lint $(TOP) $(RTL_FILES)
	touch $@

# testbench
bench:
	@if [ -f tb/bench.mk ]; then $(MAKE) --no-print-directory -f tb/bench.mk; \
	elif [ -x tb/run_bench.sh ]; then tb/run_bench.sh; \
	else echo "bench: neither tb/bench.mk nor tb/run_bench.sh is there"; exit 1; fi

# protocol models
ifneq ($(wildcard models/model.mk),)
include models/model.mk
else
model:
	@echo "model: models/model.mk is not there"; exit 1
endif

# synthesis
SYNTH_DIR = build/syn
SYNTH_EFFORT ?= high
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,'$(SYNTH_VERSION)' '$(SYNTH_EFFORT)' '$(TXS_CORE_PERIOD)')

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)/run
	mkdir -p $(SYNTH_DIR)/run
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_CMD) $(SYNTH_DIR)/run $(TOP) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/run/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/run/synth.log; exit 1; }
	cp $(SYNTH_DIR)/run/summary.txt $(SYNTH_DIR)/summary.txt
	cat $(SYNTH_DIR)/summary.txt
	mv $(SYNTH_DIR)/run/$(TOP).v $@

# layout
ifneq ($(wildcard flow/flow.mk),)
PNR_NETLIST = $(SYNTH_NETLIST)
include flow/flow.mk
$(PNR_BUILD)/floorplan.inputs: $(SYNTH_NETLIST)
endif
PNR_BUILD ?= build/pnr
PLACED_DEF = $(PNR_BUILD)/txs_place.def

# hand-off views, from the ECO stage's layout that sign-off judges
include scripts/views.mk

# releases 1.1 (the bounded flush) and 1.2 (the refill hold), each a patch and a functional ECO,
# and 1.3 (power and area recovery) and 1.4 (the clock repaired), physical ECOs
include eco/flush/flush.mk
include eco/refill/refill.mk
include eco/power/power.mk
include eco/clock/clock.mk

# release 1.5, the 1 GHz grade
include grade/grade.mk

# equivalence of the last netlist of the placement with the RTL, scan held off
EQUIV_DIR = build/equiv

equiv: $(STAMPS)/equiv.ok

$(STAMPS)/equiv.sha: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(PNR_BUILD)/txs_place.odb $(EQUIV_CMD),'$(EQUIV_VERSION)')

$(STAMPS)/equiv.ok: $(PNR_BUILD)/txs_place.odb $(STAMPS)/equiv.sha
	EQUIV_HINTS=$(SYNTH_DIR)/run/stages $(EQUIV_CMD) $(EQUIV_DIR) $(TOP) $(PNR_BUILD)/txs_place.odb $(RTL_FILES)
	touch $@

# sign-off of the constraints on the placed design
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF)

# the project's own checks of targets that sign-off does not measure
ifneq ($(wildcard scripts/checks.mk),)
include scripts/checks.mk
endif
include scripts/clock.mk

# releases
# Release 1.0 is the ECO stage's layout of a clean checkout rebuilt to GDS; releases 1.1 and 1.2
# are functional ECOs and releases 1.3 and 1.4 physical ECOs, each on the layout of the release
# before it. Release 1.5, the 1 GHz grade, is release 1.2's sources through the whole flow with
# release 1.3's and 1.4's steps on its own layout. `make signoff` builds all six, holds the layouts
# of 1.0 to 1.4 to their committed checksums, and signs off release 1.5 in full with its own
# checks. `make signoff-all` signs off every release in full, each with its own checks; release
# 1.3's late clock arrival stays open there as its pending row says. Every step runs, and the
# target fails if any of them failed. SIGNOFF_FLAGS=--release applies the release bars instead,
# and compares the figures with the committed record rather than writing it. A recording run
# replaces only its own configuration's rows of runs/signoff.csv, so `make signoff` leaves those
# of 1.0 to 1.4 as their last full sign-off wrote them, and the checksums hold those layouts to
# that run.
SIGNOFF_FLAGS ?= --record
OWN_CHECKS = check-floorplan cell-census route-slack clock-checks checks views-check views-cases clock-tree-report \
  floorplan-image release-1.0-check
FLUSH_CONFIG = signoff/txs_flush.toml
FLUSH_CHECKS = flush-frozen flush-equiv flush-bench-base flush-checks release-1.1-check
REFILL_CONFIG = signoff/txs_refill.toml
REFILL_CHECKS = refill-frozen refill-equiv refill-bench-base refill-checks release-1.2-check
POWER_CONFIG = signoff/txs_power.toml
POWER_CHECKS = power-frozen power-frozen-case power-checks release-check-case
CLOCKFIX_CONFIG = signoff/txs_clock.toml
CLOCKFIX_CHECKS = clockfix-frozen clockfix-frozen-case clockfix-checks clock-spacing clock-spacing-case \
  clockfix-table clockfix-table-case release-check-case

# The layouts of releases 1.0 to 1.4 must rebuild byte for byte.
RELEASE_1_0 = runs/release-1.0.sha256
RELEASE_1_1 = runs/release-1.1.sha256
RELEASE_1_2 = runs/release-1.2.sha256
RELEASE_1_3 = runs/release-1.3.sha256
RELEASE_1_4 = runs/release-1.4.sha256

.PHONY: release-1.0-check release-1.1-check release-1.2-check release-1.3-check release-1.4-check release-check-case \
  signoff-all

release-1.0-check: $(FINAL_DEF)
	sha256sum --check $(RELEASE_1_0)

release-1.1-check: $(FLUSH_DEF)
	sha256sum --check $(RELEASE_1_1)

release-1.2-check: $(REFILL_DEF)
	sha256sum --check $(RELEASE_1_2)

release-1.3-check: $(POWER_DEF)
	sha256sum --check $(RELEASE_1_3)

release-1.4-check: $(CLOCKFIX_DEF)
	sha256sum --check $(RELEASE_1_4)

# A checksum that the layout does not match must fail.
RELEASE_CASE = tests/cases/release_wrong.sha256

release-check-case: $(REFILL_DEF)
	@status=0; sha256sum --check $(RELEASE_CASE) > $(PNR_BUILD)/release_case.log 2>&1 || status=$$?; \
	cat $(PNR_BUILD)/release_case.log; \
	if [ $$status -ne 0 ] && grep -q ': FAILED$$' $(PNR_BUILD)/release_case.log; then \
	  echo "release-check-case: the wrong checksum fails, as it must"; \
	else echo "release-check-case: exit $$status on the wrong checksum"; exit 1; fi

# A release is built from committed files only, patches included, and from an empty build, at the
# thread count that its checksum was made with.
define release_start
	@git diff --quiet HEAD -- || { echo "$@: the checkout has changes; commit them first"; exit 1; }
	@[ -z "$(TXS_CORE_PERIOD)" ] \
	  || { echo "$@: TXS_CORE_PERIOD is set ($(TXS_CORE_PERIOD)); releases 1.0 to 1.4 run at 1111 ps and release 1.5 sets its own"; exit 1; }
	@[ "$(THREADS)" = 8 ] && [ "$(PNR_THREADS)" = 8 ] \
	  || { echo "$@: the releases' checksums were made at 8 threads, not $(THREADS) and $(PNR_THREADS)"; exit 1; }
	@git ls-files --error-unmatch $(REFILL_SRC_PATCHES) $(POWER_ECO_FILES) $(CLOCKFIX_ECO_FILES) grade/grade.mk > /dev/null \
	  || { echo "$@: a release patch or ECO script above is not committed"; exit 1; }
	rm -rf $(SYNTH_DIR) $(PNR_BUILD) $(EQUIV_DIR) $(STAMPS) build/views $(FLUSH_BUILD) $(REFILL_BUILD) \
	  $(POWER_BUILD) $(CLOCKFIX_BUILD) $(FLUSH_VIEWS_DIR) $(REFILL_VIEWS_DIR) $(POWER_VIEWS_DIR) $(CLOCKFIX_VIEWS_DIR) \
	  $(GRADE_BUILD) $(GRADE_VIEWS_DIR)
	$(MAKE) --no-print-directory synth final
endef

# eco_release TARGETS,CONFIG,CHECKS: an ECO release built, signed off and checked
eco_release = if $(MAKE) --no-print-directory $(1); then \
	  signoff run $(2) $(SIGNOFF_FLAGS) -j $(THREADS) || status=1; \
	  $(MAKE) --no-print-directory -k $(3) || status=1; \
	else status=1; fi

signoff:
	$(release_start)
	status=0; \
	$(MAKE) --no-print-directory release-1.0-check || status=1; \
	$(MAKE) --no-print-directory flush-src flush-eco release-1.1-check || status=1; \
	$(MAKE) --no-print-directory refill-src refill-eco release-1.2-check || status=1; \
	$(MAKE) --no-print-directory power-eco release-1.3-check || status=1; \
	$(MAKE) --no-print-directory refill-src clock-eco release-1.4-check || status=1; \
	$(call eco_release,grade-eco,$(GRADE_CONFIG),grade-checks release-check-case); \
	[ $$status -eq 0 ] || { echo "signoff: a step above failed"; exit 1; }

# signoff-all builds every release first, then signs them off side by side, SIGNOFF_SIDE_BY_SIDE at
# a time (each at THREADS), and then runs each release's own checks, which read its sign-off report.
# These sign-offs compare their figures with the committed record and write none, since runs side by
# side would each rewrite runs/signoff.csv. A sign-off at 8 threads held about 6 GB in its own
# process and 1.4 GB in each timing session (run m19), up to 18 GB in all, and three side by side
# beside a layout run ran out of memory there, so two go at a time.
SIGNOFF_SIDE_BY_SIDE ?= 2
SIGNOFF_ALL_FLAGS ?=
ALL_CONFIGS = $(CONFIG) $(FLUSH_CONFIG) $(REFILL_CONFIG) $(POWER_CONFIG) $(CLOCKFIX_CONFIG) $(GRADE_CONFIG)
SIGNOFF_ALL_LOGS = build/signoff_all

signoff-all:
	$(release_start)
	status=0; mkdir -p $(SIGNOFF_ALL_LOGS); \
	if $(MAKE) --no-print-directory flush-src flush-eco refill-src refill-eco power-eco clock-eco grade-eco; then \
	  printf '%s\n' $(ALL_CONFIGS) | xargs -P $(SIGNOFF_SIDE_BY_SIDE) -I '{}' $(SHELL) -c \
	    'log=$(SIGNOFF_ALL_LOGS)/$$(basename {} .toml).log; s=0; \
	     signoff run {} $(SIGNOFF_ALL_FLAGS) -j $(THREADS) > $$log 2>&1 || s=$$?; \
	     echo "sign-off of {}: exit $$s, $$(tail -1 $$log)"; exit $$s' || status=1; \
	  $(MAKE) --no-print-directory views || status=1; \
	  $(MAKE) --no-print-directory -k $(OWN_CHECKS) CHECK_DB=$(FINAL_ODB) CLOCK_DB=$(FINAL_ODB) || status=1; \
	  $(MAKE) --no-print-directory -k $(FLUSH_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory -k $(REFILL_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory -k $(POWER_CHECKS) CLOCK_PENDING_KEY=txs_power || status=1; \
	  $(MAKE) --no-print-directory -k $(CLOCKFIX_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory grade-checks || status=1; \
	else status=1; fi; \
	[ $$status -eq 0 ] || { echo "signoff-all: a step above failed"; exit 1; }

clean-syn:
	rm -rf $(SYNTH_DIR) $(STAMPS)/synth.*
