# Release 1.6's RTL under release 1.7's bench, which adds the pool share case (design review, D1)

REPAIR_16_PATCHES = $(REFILL_SRC_PATCHES) $(REPAIR_RTL_PATCH) $(REPAIR_BENCH_PATCH) $(REPAIR_POOL_BENCH_PATCH)
REPAIR_16_BENCH = $(REPAIR_BUILD)/tb_base16

$(REPAIR_BUILD)/base16/design.json: $(ECO_SOURCES) $(REPAIR_16_PATCHES) eco/flush/rebase_design.py
	$(call copy_sources,$(REPAIR_BUILD)/base16,$(REPAIR_16_PATCHES))

# Each run named in the list must fail with its messages, and every other run pass.
REPAIR_16_EXPECT = repair/pool_base_runs.tsv

# A table with a message that no log holds must fail.
REPAIR_16_CASE = tests/cases/repair_base_lost_message.tsv

.PHONY: repair-bench-16

# The logs of an earlier run go first, so that a bench that does not build leaves none to judge.
repair-bench-16: $(REPAIR_BUILD)/base16/design.json repair/base_expect.py $(REPAIR_16_EXPECT) $(REPAIR_16_CASE)
	rm -f $(REPAIR_16_BENCH)/verilator/*.log
	-$(MAKE) --no-print-directory -f tb/bench.mk verilator DESIGN=$< BENCH_OUT=$(REPAIR_16_BENCH) THREADS=$(THREADS)
	$(PYTHON) repair/base_expect.py $< $(REPAIR_16_BENCH)/verilator $(REPAIR_16_EXPECT) "release 1.6"
	@status=0; $(PYTHON) repair/base_expect.py $< $(REPAIR_16_BENCH)/verilator $(REPAIR_16_CASE) "release 1.6" \
	  > $(REPAIR_16_BENCH)/case.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "lacks the" $(REPAIR_16_BENCH)/case.log; then \
	  echo "repair-bench-16: $(REPAIR_16_CASE) fails, as it must: $$(grep -m1 'lacks the' $(REPAIR_16_BENCH)/case.log)"; \
	else echo "repair-bench-16: exit $$status on $(REPAIR_16_CASE)"; cat $(REPAIR_16_BENCH)/case.log; exit 1; fi
