# Murmanite-TXS functional mode (ps, fF)

# clocks
# A speed grade sets TXS_CORE_PERIOD (ps). The 900 MHz product leaves it unset.
if {[info exists ::env(TXS_CORE_PERIOD)]} {
  set core_period $::env(TXS_CORE_PERIOD)
} else {
  set core_period 1111
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]

# mode
# Functional mode: the root muxes pass core_clk and ring_clk, so scan_clk reaches no register.
set_case_analysis 0 [get_ports test_mode]
# The layout flow sets TXS_SCAN_EN_FREE so that scan_en is timed and gets its buffer tree, and
# shift paths get hold repair. Sign-off holds it low.
if {[info exists ::env(TXS_SCAN_EN_FREE)] && $::env(TXS_SCAN_EN_FREE)} {
  set scan_enable_free 1
} else {
  set scan_enable_free 0
  # Functional mode: every scan flop takes D and every clock gate follows its own enable.
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# port groups
set west_inputs [get_ports -filter "direction == input" in_*]
set west_outputs [get_ports -filter "direction == output" in_*]
set east_inputs [get_ports {eg_ready cr_*}]
set east_outputs [get_ports -filter "direction == output" eg_*]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set resets [get_ports {core_rst_n ring_rst_n}]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# west ingress
set_input_delay {*}$core_outside -max 500 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 450 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# east egress and credit grants
set_input_delay {*}$core_outside -max 450 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 560 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# register ring
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# test pins
# Each scan_in is timed on the clock of the flop that starts its chain, so that the flow repairs
# the ring chain's first shift against ring_clk. Until the chains are stitched, every scan_in is
# on core_clk.
set core_scan_inputs {}
set ring_scan_inputs {}
foreach port [get_ports scan_in*] {
  set clocks {}
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock"] {
      foreach clock [get_property $clock_pin clocks] { lappend clocks [get_name $clock] }
    }
  }
  if {"ring_clk" in $clocks} { lappend ring_scan_inputs $port } else { lappend core_scan_inputs $port }
}
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
if {[llength $ring_scan_inputs]} {
  set_input_delay {*}$ring_outside -max 500 $ring_scan_inputs
  set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
}

# Each scan_out is timed on the clock of the flop that ends its chain, so the ring domain's
# chain is no crossing here. Until the chains are stitched, every scan_out is on core_clk.
set core_scan_outputs {}
set ring_scan_outputs {}
foreach port [get_ports scan_out*] {
  set clocks {}
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    foreach clock [get_property $start clocks] { lappend clocks [get_name $clock] }
  }
  if {"ring_clk" in $clocks} { lappend ring_scan_outputs $port } else { lappend core_scan_outputs $port }
}
set_output_delay {*}$core_outside -max 560 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
if {[llength $ring_scan_outputs]} {
  set_output_delay {*}$ring_outside -max 560 $ring_scan_outputs
  set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs
}
if {$scan_enable_free} {
  set_input_delay {*}$core_outside -max 500 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# asynchronous resets
# Both resets are asynchronous at the pins and enter two-flop synchronizers. The bound keeps
# the pin-to-synchronizer wire within one core_clk period, and hold has no meaning there.
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ring_clk and core_clk crossing
# The clocks are asynchronous. Requests and acknowledges pass two-flop synchronizers, and
# address, data and status are held stable until the far side has synchronized the request,
# so each path is only bounded to one core_clk period and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# In shift mode both roots pass scan_clk, and these paths become shifts and handshakes on one
# clock. The flow therefore keeps their hold check, at the clocks' common edge, so that it
# repairs them as shift mode needs; the functional mode drops it.
if {!$scan_enable_free} {
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
