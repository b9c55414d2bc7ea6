# Tool bindings of the build: each step's command, named once here

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_CMD = $(GATESYN) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)

# lint
LINT_CMD = tools/lint.sh
LINT_VERSION := $(SYNTH_VERSION)

# layout: the stock flow runs on the router's own binary
OPENROAD_EXE ?= $(LAYPNR)
LAYOUT_CMD = $(LAYPNR) -threads $(THREADS) -exit
LAYOUT_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)

# equivalence of the placed netlist with the RTL
EQUIV_CMD = tools/equiv.sh
EQUIV_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# four-state simulation
SIM_CMD = $(POPPY) sim

tool-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool >/dev/null || { echo "$$tool is not installed"; exit 1; }; done
