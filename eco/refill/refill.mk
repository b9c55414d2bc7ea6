# Release 1.2: the refill hold, as a patch on release 1.1's copy and a functional ECO on release
# 1.1's routed database (eco/flush/release.mk)

REFILL_BUILD ?= build/refill
REFILL_RTL_PATCH = eco/refill/rtl.patch
REFILL_BENCH_PATCH = eco/refill/bench.patch
REFILL_SRC_PATCHES = $(FLUSH_SRC_PATCHES) $(REFILL_RTL_PATCH) $(REFILL_BENCH_PATCH)
REFILL_BASE_PATCHES = $(FLUSH_SRC_PATCHES) $(REFILL_BENCH_PATCH)

# start: release 1.1's ECO, with its chain file
REFILL_START_ODB = $(FLUSH_ODB)
REFILL_START_DEF = $(FLUSH_DEF)
REFILL_START_RESULTS = $(FLUSH_RESULTS)
REFILL_START_CHAINS = $(FLUSH_CHAINS)
REFILL_SETUP_MARGIN ?= 45

REFILL_FROZEN = signoff/txs_refill_frozen.toml
REFILL_FROZEN_OPTIONS = --reason 'release 1.2 holds the pick for a cycle after a cycle in which an \
enabled path that had wanted a NEXT read is short of heads: the ECO adds the gates of the hold beside the pick and its registers on \
an existing leaf of the clock tree at the end of a scan chain, whose port buffer goes, and its timing \
repair may rebuild released gates in new places; every other cell, the macros, the pins, the tree and \
the grid on M8 and M9 stay'

# The router's cells of this ECO need causes of their own beside release 1.1's.
REFILL_CENSUS_CMD = eco/refill/census.py
REFILL_CENSUS_ROWS = functional ECO: new registers|functional ECO 1.2: cells

# Release 1.1's RTL with release 1.2's bench: the run named here must fail there with this
# message, every other run pass
REFILL_BASE_RUN = test=flush_bound
REFILL_BASE_MESSAGE = groups 3 and 1 after cleared flushes, window 1, path 0 of the higher group: share
REFILL_BASE_NAME = release 1.1's RTL

$(eval $(call functional_eco,refill,REFILL))
$(eval $(call functional_eco_checks,refill,REFILL))
