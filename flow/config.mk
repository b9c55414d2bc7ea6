# OpenROAD-flow-scripts configuration of txs on ASAP7

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
TXS_ROOT := $(abspath $(FLOW_DIR)/..)
PNR_BUILD ?= $(TXS_ROOT)/build/pnr

export DESIGN_NAME = txs
export DESIGN_NICKNAME = txs
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(TXS_ROOT)/build/syn/txs.v
export SDC_FILE ?= $(TXS_ROOT)/constraints/txs_func.sdc
export TXS_SCAN_EN_FREE = 1

# Libraries: LVT base, SLVT for the critical loops, both corners loaded.  RVT is
# read only for the cells that the RTL's wrappers place; repair never picks it.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan: outline, halos and pins from flow/floorplan.py
include $(PNR_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(PNR_BUILD)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(PNR_BUILD)/floorplan/macros.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Routing layers: M8 and M9 carry only the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_gates.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100
# Hold margin over the remaining clock estimate error, derived in flow/README.rst
export HOLD_SLACK_MARGIN = 10

# Clock tree: our own trunk and taps, the tree builder below them, then branch padding and
# timing repair against the port budgets of the built tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_plan.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_balance.tcl
export CTS_ARGS = -sink_clustering_enable
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE = $(SDC_FILE)
export TRUNK_LAYERS = M6-M7
export CTS_CLONE_DISTANCE = 80
export CTS_CLONE_MIN = 100
export CTS_BALANCE_TOLERANCE = 3
export CTS_RING_TOLERANCE = 5

# Clock wire values of the estimates (kohm, fF, um), fitted to sign-off's extraction: the trunk
# at double width on M6 and M7, each SRAM clock net on M7 with its via stacks
export CTS_BALANCE_WIRE_RES = 1.45e-02
export CTS_BALANCE_WIRE_CAP = 1.73323e-01
export CTS_SRAM_WIRE_RES = 1.09e-02
export CTS_SRAM_WIRE_CAP = 0.125
export CTS_SRAM_WIRE_ACCESS = 0.30

# Scan
export SCAN_CHAINS = 24
export SCAN_CHAIN_MAX = 700
export SCAN_REPORT = $(PNR_BUILD)/scan_chains.tsv
export SCAN_DOMAIN_CLOCKS = core_clk ring_clk
export SCAN_ASYNC_INPUTS = core_rst_n ring_rst_n

# Routing: the link memories' pins are reached on M4 from outside the macro
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pin_access.tcl
# the repair on global routes runs in our own hook, with the planned clock nets' own values
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_clear.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finish: the macros have no GDS of their own and stay as their LEF pins
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
