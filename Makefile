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

# release 1.5, the 1 GHz grade of release 1.2
include grade/grade.mk

# release 1.7, release 1.6 with the pool's closed cycle mended, in both grades
include repair/repair.mk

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
# Release 1.7 is release 1.6 with the pool's closed cycle mended, built through the whole flow in
# both speed grades (repair/repair.mk). `make signoff` builds both grades side by side, signs each
# off in full, one after the other, and runs each grade's own checks, the release's bench in both
# simulators with the clock gate probe, and its new cases on release 1.2's and release 1.6's RTL.
# Every step runs, and the target fails if any of them failed. SIGNOFF_FLAGS=--release applies the
# release bars instead, and compares the figures with the committed record rather than writing it.
# A recording run replaces only its own configuration's rows of runs/signoff.csv. Releases 1.0 to
# 1.5, the functional and physical ECOs of the releases before, and the 1 GHz grade of release 1.2
# are built and checked by `make signoff` at commit 805aef5, and release 1.6 at commit 385810f;
# their make files stay included for the physical steps, copies and checks that release 1.7 takes
# from them.
SIGNOFF_FLAGS ?= --record
RELEASE_LOGS = build/release_logs

# A release is built from committed files only, patches included, and from an empty build, at the
# thread count of every release run.
define release_start
	@git diff --quiet HEAD -- || { echo "$@: the checkout has changes; commit them first"; exit 1; }
	@[ -z "$(TXS_CORE_PERIOD)" ] \
	  || { echo "$@: TXS_CORE_PERIOD is set ($(TXS_CORE_PERIOD)); each grade sets its own"; exit 1; }
	@[ "$(THREADS)" = 8 ] && [ "$(PNR_THREADS)" = 8 ] \
	  || { echo "$@: release runs use 8 threads, not $(THREADS) and $(PNR_THREADS)"; exit 1; }
	@git ls-files --error-unmatch $(REPAIR_SRC_PATCHES) $(POWER_ECO_FILES) $(CLOCKFIX_ECO_FILES) repair/repair.mk > /dev/null \
	  || { echo "$@: a release patch or ECO script above is not committed"; exit 1; }
	rm -rf $(REPAIR_BUILD) $(REPAIR_1G_BUILD) build/views_repair build/views_repair-1g $(RELEASE_LOGS)
	$(MAKE) --no-print-directory repair-src
endef

.PHONY: signoff

signoff:
	$(release_start)
	status=0; mkdir -p $(RELEASE_LOGS); \
	$(MAKE) --no-print-directory repair-layout > $(RELEASE_LOGS)/repair.log 2>&1 & layout_900=$$!; \
	$(MAKE) --no-print-directory repair-1g-layout > $(RELEASE_LOGS)/repair-1g.log 2>&1 & layout_1g=$$!; \
	wait $$layout_900 || { status=1; tail -20 $(RELEASE_LOGS)/repair.log; }; \
	wait $$layout_1g || { status=1; tail -20 $(RELEASE_LOGS)/repair-1g.log; }; \
	for grade in repair repair-1g; do \
	  config=signoff/txs_$${grade/-/_}.toml; \
	  signoff run $$config $(SIGNOFF_FLAGS) -j $(THREADS) || status=1; \
	  $(MAKE) --no-print-directory $$grade-checks || status=1; \
	done; \
	$(MAKE) --no-print-directory repair-bench || status=1; \
	$(MAKE) --no-print-directory repair-bench-base || status=1; \
	$(MAKE) --no-print-directory repair-bench-16 || status=1; \
	$(MAKE) --no-print-directory repair-reset || status=1; \
	[ $$status -eq 0 ] || { echo "signoff: a step above failed"; exit 1; }

clean-syn:
	rm -rf $(SYNTH_DIR) $(STAMPS)/synth.*
