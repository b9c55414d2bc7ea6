# Review of a placement: worst paths at both corners, then congestion and slack after a global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set report $::env(REPORTS_DIR)/3_place_review.rpt

# placement parasitics
estimate_parasitics -placement
report_design_area > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# global route; nothing is written back
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
estimate_parasitics -global_routing
set channel [open $report a]
puts $channel "\nAfter global route"
close $channel
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
