# Murphi models of credit accounting and per-path order, run outside CI

MODEL_OUT ?= build/model
PYTHON ?= python3
MODEL_THREADS ?= $(or $(THREADS),4)
MODEL_TIME_LIMIT ?= 300
MODEL_CASES := tests/cases/model_broken_rules.txt
MODEL_CHECK = models/check_model.sh

# The queue run frees the pick and holds the counters, so that two paths
# can keep blocks in memory behind the four-entry head queue.
PICK_QUEUE_SETTINGS := CREDIT_MODEL=false,HQ_DEPTH=4,QUEUE_LIMIT_0=5,QUEUE_LIMIT_1=5,QUEUE_LIMIT_2=0

# The turn run adds flush turns in any cycle to the queue run, at its sizes.
# A turn takes the read from every modelled path and holds the pick.
PICK_TURN_SETTINGS := $(PICK_QUEUE_SETTINGS),FLUSH_TURNS=true

# The refill run adds aborted flushes to the queue run and gives the read to
# a modelled path whenever one wants it. It bounds the cycles in a row in
# which a path that wanted a read is short of heads, and the held cycles
# after the last aborted flush.
PICK_REFILL_SETTINGS := $(PICK_QUEUE_SETTINGS),ABORTED_FLUSH=true,OTHER_READS=false,SHORT_BOUND=4,HOLD_BOUND=4

.PHONY: model model-runs model-cases read-order

model: model-runs model-cases read-order

# Shares and held picks from many starting states, in a cycle model of the read order and the
# round-robin; without the hold it must fail (finding F6)
read-order:
	timeout $(MODEL_TIME_LIMIT) $(PYTHON) models/read_order.py --hold want_before
	status=0; timeout $(MODEL_TIME_LIMIT) $(PYTHON) models/read_order.py --hold none || status=$$?; \
	if [ $$status -eq 1 ]; then echo "read-order: release 1.1's order without the hold fails, as it must"; \
	else echo "read-order: exit $$status without the hold, where a failure was expected"; exit 1; fi

model-runs:
	$(MODEL_CHECK) credit_link models/credit_link.m - pass $(MODEL_OUT) $(MODEL_THREADS) $(MODEL_TIME_LIMIT)
	$(MODEL_CHECK) pick_pipe_credit models/pick_pipe.m - pass $(MODEL_OUT) $(MODEL_THREADS) $(MODEL_TIME_LIMIT)
	$(MODEL_CHECK) pick_pipe_queue models/pick_pipe.m $(PICK_QUEUE_SETTINGS) pass $(MODEL_OUT) $(MODEL_THREADS) $(MODEL_TIME_LIMIT)
	$(MODEL_CHECK) pick_pipe_turn models/pick_pipe.m $(PICK_TURN_SETTINGS) pass $(MODEL_OUT) $(MODEL_THREADS) $(MODEL_TIME_LIMIT)
	$(MODEL_CHECK) pick_pipe_refill models/pick_pipe.m $(PICK_REFILL_SETTINGS) pass $(MODEL_OUT) $(MODEL_THREADS) $(MODEL_TIME_LIMIT)

# every broken rule in the case list must be caught
model-cases: $(MODEL_CASES)
	grep -Ev '^(#|[[:space:]]*$$)' $(MODEL_CASES) | while read -r name model settings expect; do \
	  $(MODEL_CHECK) "$$name" "models/$$model.m" "$$settings" "$$expect" \
	    $(MODEL_OUT)/cases $(MODEL_THREADS) $(MODEL_TIME_LIMIT) || exit 1; \
	done
