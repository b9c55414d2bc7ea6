# Murmanite-TXS scan shift mode (ps, fF)

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# core_clk's period, which bounds the reset wires below
# A speed grade sets TXS_CORE_PERIOD (ps). The 900 MHz product leaves it unset.
if {[info exists ::env(TXS_CORE_PERIOD)]} {
  set core_period $::env(TXS_CORE_PERIOD)
} else {
  set core_period 1111
}

# mode
# Shift mode: both root muxes pass scan_clk, so core_clk and ring_clk reach no register.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# port groups
set resets [get_ports {core_rst_n ring_rst_n}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk ring_clk scan_clk test_mode scan_en core_rst_n ring_rst_n}} {
    lappend data_inputs $port
  }
}

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# every port on scan_clk
set_input_delay {*}$scan_outside -max 4000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# asynchronous resets
# Both resets are asynchronous at the pins and enter two-flop synchronizers, which run on
# scan_clk here. The bound keeps the pin-to-synchronizer wire within one core_clk period,
# and hold has no meaning there.
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
