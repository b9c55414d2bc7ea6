# Timing ECO on the finished layout, a flow variant of its own beside the stock stages

ECO_RESULTS = $(PNR_BUILD)/results/asap7/txs/eco
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 5
ECO_SHIFT_SDC ?= constraints/txs_shift.sdc
# Parasitics of the finished layout, slow corner first. By default OpenROAD's extraction of the
# finish stage's DEF, as the sign-off run extracts it (flow.mk's rule for *_open.spef), since
# the router's own extraction prices the wide SRAM clock nets well below sign-off.
ECO_SPEF ?=
ECO_OPEN_SPEF = $(PNR_BUILD)/txs_final_open.spef

.PHONY: eco
eco: $(PNR_BUILD)/txs_eco.def

$(PNR_BUILD)/eco.inputs: FORCE
	@mkdir -p $(PNR_BUILD)
	@{ cat eco/eco.tcl eco/eco.mk $(ECO_SHIFT_SDC); echo "$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SPEF) $(TXS_CORE_PERIOD)"; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(PNR_BUILD)/txs_eco.odb: $(PNR_BUILD)/txs_final.odb $(ECO_OPEN_SPEF) $(PNR_BUILD)/eco.inputs $(ECO_SHIFT_SDC)
	rm -rf $(ECO_RESULTS) $(PNR_BUILD)/logs/asap7/txs/eco $(PNR_BUILD)/reports/asap7/txs/eco
	mkdir -p $(ECO_RESULTS)
	cp $(PNR_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_in.odb
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_in.sdc
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SPEF='$(or $(ECO_SPEF),$(ECO_OPEN_SPEF) $(ECO_OPEN_SPEF))' \
	  FLOW_DIR=$(abspath flow) \
	  ECO_SHIFT_SDC=$(abspath $(ECO_SHIFT_SDC)) \
	  $(PNR_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	$(PNR_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $@
