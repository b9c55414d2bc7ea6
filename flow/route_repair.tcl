# Repair on the global routes, with the planned clock nets priced as the router will draw them
#
# The flow's own repair at this stage (skipped by SKIP_INCREMENTAL_REPAIR) estimates every net at
# the platform's layer rates and saw the SRAM clock pins 30 to 85 ps late. The same steps run here
# with the SRAM clock nets priced at their own width after each estimate.

source [file join [file dirname [info script]] clock_sinks.tcl]
source [file join [file dirname [info script]] clock_wires.tcl]

# design rules
estimate_clock_wires global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# setup and hold
estimate_clock_wires global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_clock_wires global_routing
report_worst_slack -max
report_worst_slack -min
