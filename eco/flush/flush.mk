# Release 1.1: the bounded flush, as a patch on release 1.0's sources and a functional ECO on its
# released database. The frozen sources stay as they are; the patches apply to copies.

include eco/flush/release.mk
include eco/flush/checks.mk

FLUSH_BUILD ?= build/flush
FLUSH_RTL_PATCH = eco/flush/rtl.patch
FLUSH_BENCH_PATCH = eco/flush/bench.patch
FLUSH_SRC_PATCHES = $(FLUSH_RTL_PATCH) $(FLUSH_BENCH_PATCH)
FLUSH_BASE_PATCHES = $(FLUSH_BENCH_PATCH)

# start: release 1.0's ECO stage
FLUSH_START_ODB = $(PNR_BUILD)/txs_eco.odb
FLUSH_START_DEF = $(PNR_BUILD)/txs_eco.def
FLUSH_START_RESULTS = $(ECO_RESULTS)
FLUSH_START_CHAINS = $(PNR_BUILD)/scan_chains.tsv
# setup slack in ps that the netlist change aims for where it cost slack
FLUSH_SETUP_MARGIN ?= 45

FLUSH_FROZEN = signoff/txs_flush_frozen.toml
FLUSH_CENSUS_CMD = flow/cell_census.py
FLUSH_CENSUS_ROWS = functional ECO: (new registers|cells)

# Release 1.0's RTL with release 1.1's bench: the flush bound must fail there, every other run pass
FLUSH_BASE_RUN = test=flush_bound
FLUSH_BASE_MESSAGE = was not empty
FLUSH_BASE_NAME = release 1.0's RTL

$(eval $(call functional_eco,flush,FLUSH))
$(eval $(call functional_eco_checks,flush,FLUSH))
