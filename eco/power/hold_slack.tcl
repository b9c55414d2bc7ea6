# Hold pads of a routed layout and the slack at the pins they pad, in one mode at one corner

source $::env(FLOW_DIR)/corner_libs.tcl

suppress_message STA 1212
read_corner_libs $::env(SLACK_CORNER)
read_db $::env(SLACK_DB)

# Sign-off's SPEF may use another hierarchy divider than the netlist.
set divider [lindex [exec grep -m1 DIVIDER $::env(SLACK_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(SLACK_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} { return NA }
  format %.2f $value
}

# Pads by name, as the layout flow and the ECOs name them
set pattern {^(hold|eco_func_hold|eco_shift_hold)[0-9]+$}
set pads {}
foreach cell [get_cells *] {
  if {[regexp $pattern [get_full_name $cell]]} { lappend pads $cell }
}
if {[llength $pads] == 0} {
  puts "Error: no hold pads in $::env(SLACK_DB)"
  exit 1
}

proc row {channel kind pad pin driver} {
  set cell [get_cells -of_objects $pin]
  puts $channel [join [list $kind [get_full_name $pad] [get_property $pad ref_name] [get_full_name $pin] \
    [get_property $cell ref_name] $driver \
    [ps [get_property $pin arrival_min_rise]] [ps [get_property $pin arrival_min_fall]] \
    [ps [get_property $pin slack_min]] [ps [get_property $pin slack_max]]] \t]
}

set channel [open $::env(SLACK_OUT).part w]
puts $channel [join {row pad pad_master pin pin_master driver arrival_min_rise arrival_min_fall slack_min slack_max} \t]
foreach cell $pads {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet -of_objects [get_nets -of_objects $input]]
  }
  row $channel pad $cell $input [get_full_name $driver]

  set net [get_nets -of_objects $output]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    row $channel load $cell $load [get_full_name $output]
  }
  # A pad that drives a port is reported, since the port is its endpoint.
  foreach port [get_ports -quiet -of_objects $net] {
    set slacks {}
    foreach property {slack_min slack_max} {
      if {[catch {get_property $port $property} value]} { set value "" }
      lappend slacks [ps $value]
    }
    puts $channel [join [list load [get_full_name $cell] [get_property $cell ref_name] [get_full_name $port] port \
      [get_full_name $output] NA NA {*}$slacks] \t]
  }
}
close $channel
file rename -force $::env(SLACK_OUT).part $::env(SLACK_OUT)
puts "pads [llength $pads]"
