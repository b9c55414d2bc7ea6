# Slack of the routed layout at each corner
#
# The final report reads its SPEF once, which left the fast corner's hold a few ps off. Here
# every corner reads the same extraction for itself.

set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
