# Worst slack of a routed layout in one mode at one corner, on extracted wires

source [file join [file dirname [info script]] corner_libs.tcl]

set corner $::env(SLACK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

read_corner_libs $corner
read_db $::env(SLACK_DB)

# Parasitics come before the constraints, which take the port budgets from the mean clock arrival.
# SLACK_SPEF names OpenROAD's extraction, which sign-off uses; else the router extracts.
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
  read_spef $::env(SLACK_SPEF)
} else {
  set spef [file rootname $::env(SLACK_OUT)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

set channel [open $::env(SLACK_OUT).part w]
puts $channel [join {mode corner check slack_ps endpoints_missed} \t]
foreach check {max min} name {setup hold} {
  set worst ""
  foreach path [find_timing_paths -path_delay $check -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set missed [llength [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  puts $channel [join [list $::env(SLACK_MODE) $corner $name [format %.1f $worst] $missed] \t]
  report_checks -path_delay $check -group_path_count 3 -format end
}
close $channel
file rename -force $::env(SLACK_OUT).part $::env(SLACK_OUT)
