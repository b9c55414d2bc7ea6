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
# SIM_BENCH FILE_LIST,TOP,TIMESCALE: the kit's RVT models stand behind the cells that the RTL's
# wrappers place, as a library whose modules are never tops.
SIM_CMD = $(POPPY) sim
SIM_CELLS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 OA_RVT_TT_201020,\
  -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)
SIM_BENCH = $(SIM_CMD) -f $(1) --top $(2) --timescale $(3) -nospecify --threads $(THREADS) $(SIM_CELLS)
# SIM_RANDOM_START SEED,MODULE: every flop of MODULE starts from a random two-state value drawn by SEED
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

tool-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool >/dev/null || { echo "$$tool is not installed"; exit 1; }; done

# functional ECO: the hook that has a routed layout take on a new netlist
ECO_NETLIST_HOOK = tools/functional_eco.tcl
