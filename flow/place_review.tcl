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

# Static IR drop estimate: default activity for the cells, the specification's power for the
# macros.  M8 and M9 have no resistance in the platform, so they get the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_power_activity -input -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 0.004 }
    fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.0015 }
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow \
    -voltage_file $::env(REPORTS_DIR)/3_place_ir_[string tolower $net].csv
}
