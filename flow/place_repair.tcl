# Setup repair at both corners on the legal placement, then legalize again

log_cmd estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring

# the regional clock gates keep their places from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
  }
}

utl::info FLW 931 "Placement violations [check_placement -verbose]."
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
log_cmd estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
