# Clock arrivals of a layout at one corner, from a wire estimate or from extraction

source [file join [file dirname [info script]] clock_sinks.tcl]
source [file join [file dirname [info script]] clock_wires.tcl]
source [file join [file dirname [info script]] corner_libs.tcl]

set corner $::env(ESTIMATE_CORNER)
set source $::env(ESTIMATE_SOURCE)
set platform $::env(FLOW_HOME)/platforms/asap7

read_corner_libs $corner
read_db $::env(ESTIMATE_DB)

set ::clock_tree_built 1
read_sdc $::env(ESTIMATE_SDC)
set_propagated_clock [all_clocks]
source $::env(ESTIMATE_RC)

# Parasitics
switch $source {
  placement {
    estimate_parasitics -placement
  }
  planned_placement {
    estimate_clock_wires placement
  }
  planned_global_routing {
    source [file join [file dirname [info script]] route_pin_access.tcl]
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -clock M4-M7
    set_routing_layers -signal M2-M7
    global_route -allow_congestion
    estimate_clock_wires global_routing
  }
  global_routing {
    source [file join [file dirname [info script]] route_pin_access.tcl]
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -clock M4-M7
    set_routing_layers -signal M2-M7
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  extract {
    set spef [file rootname $::env(ESTIMATE_OUT)].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  }
  spef {
    read_spef $::env(ESTIMATE_SPEF)
  }
  default {
    utl::error FLW 980 "ESTIMATE_SOURCE $source is none of placement, planned_placement, global_routing, planned_global_routing, extract or spef."
  }
}

# Every pin below the clock muxes, with the cell that owns it and its driver
proc walk {driver depth branch channel} {
  foreach pin [net_loads $driver] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e20} {
      utl::error FLW 981 "No clock edge reaches [get_full_name $pin]."
    }
    if {[is_macro $cell]} {
      set kind sram
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $ref]} {
      set kind buffer
    } elseif {[string match ICG* $ref]} {
      set kind gate
    } else {
      set kind register
    }
    puts $channel [join [list [get_full_name $pin] $kind $ref [get_full_name [get_nets -of_objects $pin]] \
      $branch $depth [format %.2f $late] [format %.2f $early]] \t]
    if {$kind eq "gate"} {
      walk [output_pin $cell] [expr {$depth + 1}] [get_full_name $cell] $channel
    } elseif {$kind eq "buffer"} {
      set below $branch
      if {[string match clk_tap_* [get_full_name $cell]]} {
        set below [regsub {\d+$} [get_full_name $cell] {}]
      }
      walk [output_pin $cell] [expr {$depth + 1}] $below $channel
    }
  }
}

set channel [open $::env(ESTIMATE_OUT).part w]
puts $channel [join {pin kind cell net branch depth late early} \t]
foreach port {core_clk ring_clk} {
  foreach mux [get_cells -of_objects [net_loads [get_ports $port]]] {
    walk [output_pin $mux] 1 $port $channel
  }
}
close $channel
file rename -force $::env(ESTIMATE_OUT).part $::env(ESTIMATE_OUT)
