# Timing ECO on the finished layout, a flow variant of its own beside the stock stages

ECO_RESULTS = $(PNR_BUILD)/results/asap7/txs/eco
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 5
ECO_SHIFT_SDC ?= constraints/txs_shift.sdc
# The sign-off run's parasitics, slow corner first, in place of the ECO's own extraction
ECO_SPEF ?=

.PHONY: eco
eco: $(PNR_BUILD)/txs_eco.def

$(PNR_BUILD)/eco.inputs: FORCE
	@mkdir -p $(PNR_BUILD)
	@{ cat eco/eco.tcl eco/eco.mk $(ECO_SHIFT_SDC); echo "$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SPEF)"; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(PNR_BUILD)/txs_eco.odb: $(PNR_BUILD)/txs_final.odb $(PNR_BUILD)/eco.inputs $(ECO_SHIFT_SDC)
	rm -rf $(ECO_RESULTS) $(PNR_BUILD)/logs/asap7/txs/eco $(PNR_BUILD)/reports/asap7/txs/eco
	mkdir -p $(ECO_RESULTS)
	cp $(PNR_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_in.odb
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_in.sdc
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SPEF='$(ECO_SPEF)' \
	  FLOW_DIR=$(abspath flow) \
	  ECO_SHIFT_SDC=$(abspath $(ECO_SHIFT_SDC)) \
	  $(PNR_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	$(PNR_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $@
