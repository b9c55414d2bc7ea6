# Place-and-route stages of txs, run from the project's root
#
# Each stage keeps its database and a DEF in $(PNR_BUILD) (txs_STAGE.odb and
# txs_STAGE.def).  A stage is redone when the content of its inputs changes.

PNR_BUILD ?= build/pnr
PNR_NETLIST ?= build/syn/txs.v
PNR_SDC ?= constraints/txs_func.sdc
PNR_THREADS ?= 8
# The outline was frozen with the RTL at 1c0b666, from that netlist's standard cell area at 53%
# utilization (269.46 x 134.73 um). Later netlists keep it rather than move the die.
PNR_CELL_AREA ?= 6857.7
PNR_IMAGE_EXE ?= openroad
PYTHON ?= python3

PNR_RESULTS = $(PNR_BUILD)/results/asap7/txs/base
PNR_PLATFORM = $(FLOW_HOME)/platforms/asap7
PNR_LEFS = $(foreach vt,L SL R,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PNR_PLATFORM)/lef/fakeram_256x128.lef $(PNR_PLATFORM)/lef/fakeregfile_128x64.lef

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin; SDFH stays free for sizing after the swap.
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_R

PNR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(PNR_BUILD)) \
  PNR_BUILD=$(abspath $(PNR_BUILD)) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  NUM_CORES=$(PNR_THREADS) \
  DONT_USE_CELLS='$(PNR_DONT_USE)' \
  $(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE))

PNR_WRITE_DEF = ODB_FILE=$< DEF_FILE=$@ $(or $(OPENROAD_EXE),openroad) -no_init -exit \
  $(FLOW_HOME)/scripts/write_def.tcl

PNR_FLOORPLAN_INPUTS = $(PNR_NETLIST) $(PNR_SDC) flow/config.mk flow/floorplan.py flow/pdn.tcl \
  flow/pdn_check.tcl flow/scan_swap.tcl flow/dont_use.tcl
PNR_PLACE_INPUTS = flow/scan_stitch.tcl flow/place_gates.tcl flow/place_repair.tcl
PNR_CTS_INPUTS = flow/cts_plan.tcl flow/cts_balance.tcl flow/clock_sinks.tcl flow/clock_wires.tcl
PNR_ROUTE_INPUTS = flow/route_pin_access.tcl flow/route_clear.tcl flow/route_repair.tcl
PNR_FINAL_INPUTS = flow/final_rc.tcl flow/final_timing.tcl

.PHONY: floorplan place place-review cts route final check-floorplan check-floorplan-case pnr-clean FORCE \
  cell-census cell-census-case clock-estimate route-slack route-slack-case


floorplan: $(PNR_BUILD)/txs_floorplan.def $(PNR_BUILD)/floorplan/power_sources.txt
place: $(PNR_BUILD)/txs_place.def $(PNR_BUILD)/txs_place.png
cts: $(PNR_BUILD)/txs_cts.def
route: $(PNR_BUILD)/txs_route.def $(PNR_BUILD)/txs_route.png
# The layout for sign-off is the ECO's, on top of the finish stage.
final: $(PNR_BUILD)/txs_final.def $(PNR_BUILD)/txs_eco.def

# Content stamps: rewritten only when a hash of the inputs changes
$(PNR_BUILD)/%.inputs: FORCE
	@mkdir -p $(PNR_BUILD)
	@cat $(PNR_$(shell echo $* | tr a-z A-Z)_INPUTS) /dev/null | sha256sum > $@.new
	@echo "$(PNR_THREADS) $(PNR_CELL_AREA) $(PNR_DONT_USE) $(OPENROAD_EXE) $(TXS_CORE_PERIOD)" | sha256sum >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Floorplan: outline, pins, macros, scan swap, taps and the power grid
$(PNR_BUILD)/floorplan/floorplan.mk: $(PNR_BUILD)/floorplan.inputs
	$(PYTHON) flow/floorplan.py --netlist $(PNR_NETLIST) --out $(PNR_BUILD)/floorplan \
	  $(if $(PNR_CELL_AREA),--cell-area $(PNR_CELL_AREA)) \
	  --lef $(PNR_LEFS)

$(PNR_BUILD)/txs_floorplan.odb: $(PNR_BUILD)/floorplan.inputs $(PNR_BUILD)/floorplan/floorplan.mk
	rm -rf $(PNR_RESULTS) $(PNR_BUILD)/logs $(PNR_BUILD)/reports
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_ORFS) do-1_synth do-floorplan
	cp $(PNR_RESULTS)/2_floorplan.odb $@

# Feed points of the grid for the IR drop analysis
$(PNR_BUILD)/floorplan/power_sources.txt: $(PNR_BUILD)/txs_floorplan.def flow/power_sources.py
	$(PYTHON) flow/power_sources.py --def $< --out $@

# Placement: first placement and scan stitch, timing-driven placement, clock gates, repair
$(PNR_BUILD)/txs_place.odb: $(PNR_BUILD)/txs_floorplan.odb $(PNR_BUILD)/place.inputs
	$(PNR_ORFS) do-place
	cp $(PNR_RESULTS)/3_place.odb $@

$(PNR_BUILD)/txs_cts.odb: $(PNR_BUILD)/txs_place.odb $(PNR_BUILD)/cts.inputs
	$(PNR_ORFS) do-cts
	cp $(PNR_RESULTS)/4_cts.odb $@

$(PNR_BUILD)/txs_route.odb: $(PNR_BUILD)/txs_cts.odb $(PNR_BUILD)/route.inputs
	$(PNR_ORFS) do-route
	cp $(PNR_RESULTS)/5_route.odb $@

# Finish: final report with both corners' slack, then 6_final.gds merged with the cells' layouts
$(PNR_BUILD)/txs_final.odb: $(PNR_BUILD)/txs_route.odb $(PNR_BUILD)/final.inputs
	$(PNR_ORFS) do-finish do-gds
	cp $(PNR_RESULTS)/6_final.odb $@

$(PNR_BUILD)/txs_%.def: $(PNR_BUILD)/txs_%.odb
	$(PNR_WRITE_DEF)

# Worst paths and congestion of the placement, for the run records
place-review: $(PNR_BUILD)/txs_place.odb
	$(PNR_ORFS) run RUN_SCRIPT=$(abspath flow/place_review.tcl) RUN_LOG_NAME_STEM=3_place_review
	grep -hE "^worst slack|^tns|GRT-9010|Percentage drop" $(PNR_BUILD)/reports/asap7/txs/base/3_place_review.rpt \
	  $(PNR_BUILD)/logs/asap7/txs/base/3_place_review.log || true

# Pictures of the placement and the routed layout
$(PNR_BUILD)/txs_%.png: $(PNR_BUILD)/txs_%.def flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ PLATFORM_DIR=$(PNR_PLATFORM) \
	  $(PNR_IMAGE_EXE) -no_init -exit flow/save_image.tcl

# Floorplan and scan targets of the placed design
check-floorplan: $(PNR_BUILD)/txs_place.def
	$(PYTHON) flow/check_floorplan.py --def $< --netlist $(PNR_NETLIST) --config flow/config.mk \
	  --floorplan-settings $(PNR_BUILD)/floorplan/floorplan.mk \
	  --lef $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(PNR_LEFS)

# The check must fail on a layout that breaks the targets.
check-floorplan-case:
	mkdir -p $(PNR_BUILD)
	status=0; $(PYTHON) flow/check_floorplan.py --def tests/cases/floorplan_bad/layout.def \
	  --netlist tests/cases/floorplan_bad/netlist.v --config flow/config.mk \
	  --floorplan-settings tests/cases/floorplan_bad/floorplan.mk \
	  --lef $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(PNR_LEFS) \
	  > $(PNR_BUILD)/check_floorplan_case.log || status=$$?; \
	tail -1 $(PNR_BUILD)/check_floorplan_case.log; \
	if [ $$status -eq 1 ]; then echo "check-floorplan-case: the bad layout fails, as it must"; \
	else echo "check-floorplan-case: exit $$status on the bad layout"; exit 1; fi

# Instances of every stage by cause, with the pins that the hold buffers pad; fails on an
# instance that fits no cause
PNR_STAGES = floorplan place cts route final eco
cell-census: $(foreach stage,$(PNR_STAGES),$(PNR_BUILD)/txs_$(stage).def)
	$(PYTHON) flow/cell_census.py --defs $^ --out $(PNR_BUILD)/census --hold-endpoints

# The census must fail on a layout with an instance of no known cause.
cell-census-case:
	mkdir -p $(PNR_BUILD)
	status=0; $(PYTHON) flow/cell_census.py --defs tests/cases/census_bad/txs_place.def \
	  --out $(PNR_BUILD)/census_case > $(PNR_BUILD)/census_case.log || status=$$?; \
	grep "fits no cause" $(PNR_BUILD)/census_case.log; \
	if [ $$status -eq 1 ]; then echo "cell-census-case: the bad layout fails, as it must"; \
	else echo "cell-census-case: exit $$status on the bad layout"; exit 1; fi

# Clock arrivals of a routed layout from the estimates, from the router's extraction and from
# OpenROAD's as sign-off extracts it, one run per source and corner, and the error of each
# against sign-off's extraction at every group of clock pins
ESTIMATE_DB ?= $(PNR_BUILD)/txs_route.odb
ESTIMATE_RUNS = $(PNR_BUILD)/estimate/$(basename $(notdir $(ESTIMATE_DB)))
ESTIMATE_SOURCES = placement global_routing planned_placement planned_global_routing extract
ESTIMATE_CMD = $(or $(LAYOUT_CMD),openroad -no_init -exit)

# OpenROAD's extraction of a stage's layout, as sign-off extracts it
$(PNR_BUILD)/%_open.spef: $(PNR_BUILD)/%.def flow/extract_open.tcl
	EXTRACT_LEFS='$(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(PNR_LEFS)' EXTRACT_DEF=$< \
	  EXTRACT_RULES=$(PNR_PLATFORM)/rcx_patterns.rules EXTRACT_SPEF=$@ \
	  $(PNR_IMAGE_EXE) -no_init -exit flow/extract_open.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }

$(ESTIMATE_RUNS)/%.tsv: $(ESTIMATE_DB) $(basename $(ESTIMATE_DB))_open.spef flow/clock_estimate.tcl flow/corner_libs.tcl flow/clock_wires.tcl flow/config.mk
	@mkdir -p $(@D)
	ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_SOURCE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) \
	  ESTIMATE_CORNER=$(lastword $(subst _, ,$*)) ESTIMATE_SDC=$(PNR_SDC) ESTIMATE_OUT=$@ \
	  ESTIMATE_SPEF=$(basename $(ESTIMATE_DB))_open.spef ESTIMATE_RC=$(PNR_PLATFORM)/setRC.tcl PLATFORM_DIR=$(PNR_PLATFORM) \
	  $(foreach name,CTS_BALANCE_WIRE_RES CTS_BALANCE_WIRE_CAP CTS_SRAM_WIRE_RES CTS_SRAM_WIRE_CAP CTS_SRAM_WIRE_ACCESS,\
	    $(name)=$(shell sed -n 's/^export $(name) = //p' flow/config.mk)) \
	  $(ESTIMATE_CMD) flow/clock_estimate.tcl > $(ESTIMATE_RUNS)/$*.log 2>&1 \
	  || { grep -E "ERROR|^Error" $(ESTIMATE_RUNS)/$*.log | tail -5; exit 1; }

clock-estimate: $(foreach source,spef $(ESTIMATE_SOURCES),$(foreach corner,SS FF,$(ESTIMATE_RUNS)/$(source)_$(corner).tsv))
	$(PYTHON) flow/clock_estimate.py --runs $(ESTIMATE_RUNS) --sources $(ESTIMATE_SOURCES) \
	  --reference spef --out $(ESTIMATE_RUNS)/error.tsv

# Worst setup and hold slack of a routed layout in shift mode at both corners, on OpenROAD's
# extraction as sign-off's; fails on a miss or a missing figure
SLACK_DB ?= $(PNR_BUILD)/txs_route.odb
SLACK_RUNS = $(PNR_BUILD)/slack/$(basename $(notdir $(SLACK_DB)))
SLACK_TABLES = $(SLACK_RUNS)/shift_SS.tsv $(SLACK_RUNS)/shift_FF.tsv
SLACK_EXPECT = shift/SS/setup shift/SS/hold shift/FF/setup shift/FF/hold

$(SLACK_RUNS)/%.tsv: $(SLACK_DB) $(basename $(SLACK_DB))_open.spef flow/route_slack.tcl flow/corner_libs.tcl constraints/txs_shift.sdc
	@mkdir -p $(@D)
	SLACK_DB=$(SLACK_DB) SLACK_MODE=$(word 1,$(subst _, ,$*)) SLACK_CORNER=$(word 2,$(subst _, ,$*)) \
	  SLACK_SDC=constraints/txs_$(word 1,$(subst _, ,$*)).sdc SLACK_OUT=$@ SLACK_SPEF=$(basename $(SLACK_DB))_open.spef \
	  $(ESTIMATE_CMD) flow/route_slack.tcl > $(SLACK_RUNS)/$*.log 2>&1 \
	  || { grep -E "ERROR|^Error" $(SLACK_RUNS)/$*.log | tail -5; exit 1; }

route-slack: $(SLACK_TABLES)
	$(PYTHON) flow/slack_check.py $^ --expect $(SLACK_EXPECT)

# The slack check must fail on a hold miss and on a missing figure.
route-slack-case:
	status=0; $(PYTHON) flow/slack_check.py tests/cases/slack_bad/shift_SS.tsv \
	  tests/cases/slack_bad/shift_FF.tsv --expect $(SLACK_EXPECT) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "route-slack-case: the bad tables fail, as they must"; \
	else echo "route-slack-case: exit $$status on the bad tables"; exit 1; fi

pnr-clean:
	rm -rf $(PNR_BUILD)/results $(PNR_BUILD)/logs $(PNR_BUILD)/reports $(PNR_BUILD)/objects \
	  $(PNR_BUILD)/txs_* $(PNR_BUILD)/*.inputs $(PNR_BUILD)/floorplan

# timing ECO on the finished layout
include eco/eco.mk
