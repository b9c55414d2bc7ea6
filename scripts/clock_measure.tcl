# Clock tree figures of one layout at one corner and mode, for clock_report.py

source [file join [file dirname [info script]] .. flow clock_sinks.tcl]
source [file join [file dirname [info script]] .. flow corner_libs.tcl]

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

read_corner_libs $corner
read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Parasitics: a given SPEF, or extracted on a routed layout, else estimated from global routes
# or placement.
# Extraction does not depend on the corner, so the SPEF that an earlier run of the same
# database left beside its figures is read again.
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics eq "extract"} {
  set spef [file join [file dirname $::env(CLOCK_OUT)] layout.spef]
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(CLOCK_DB)]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.[pid]
    file rename -force $spef.[pid] $spef
  }
  read_spef $spef
} elseif {[string match spef:* $parasitics]} {
  read_spef [string range $parasitics 5 end]
} elseif {[string match guides:* $parasitics]} {
  read_guides [string range $parasitics 7 end]
  estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
  # The tree's wide trunk and SRAM nets are priced at the rate that the clock tree stage
  # balances with, which came within a few ps of extraction; the platform's rate is 20 to
  # 70 ps slow on them.
  if {[info exists ::env(CLOCK_WIRE_RES)]} {
    set_wire_rc -signal -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
  }
  estimate_parasitics -placement
} else {
  error "CLOCK_PARASITICS: $parasitics is none of extract, spef:FILE, guides:FILE or placement"
}

set out [open $::env(CLOCK_OUT) w]
puts $out [join [list run $corner $mode $parasitics $::env(CLOCK_DB)] \t]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_of {cell} {
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  global dbu
  list [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]
}

# Early and late rising arrival and the slew at a pin; "-" where no clock edge reaches it
proc figure {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.2f $value]
  }
  return -
}

proc timing_of {pin} {
  lmap property {arrival_min_rise arrival_max_rise slew_max} {figure [get_property $pin $property]}
}

# Clock leaves: registers and macro pins below each gate, the rest of core_clk as ungated
set core_mux [get_cells -of_objects [net_loads [get_ports core_clk]]]
set ring_mux [get_cells -of_objects [net_loads [get_ports ring_clk]]]
foreach {domain root} [list core [output_pin $core_mux] ring [output_pin $ring_mux]] {
  foreach pin [clock_leaves $root] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set region [gate_region $cell]
      set gate [get_full_name $cell]
      puts $out [join [list gate $gate $region [get_property $cell ref_name] \
        {*}[place_of $cell] {*}[timing_of $pin]] \t]
      set enable [get_pins -of_objects $cell -filter "name == ENA"]
      puts $out [join [list enable $gate [figure [get_property $enable slack_max]] \
        [figure [get_property $enable slack_min]]] \t]
      foreach leaf [clock_leaves [output_pin $cell]] {
        puts $out [join [list leaf $domain $region $gate [get_full_name $leaf] \
          [is_macro [get_cells -of_objects $leaf]] {*}[timing_of $leaf]] \t]
      }
    } else {
      set region [expr {$domain eq "core" ? "ungated" : "ring"}]
      puts $out [join [list leaf $domain $region - [get_full_name $pin] [is_macro $cell] {*}[timing_of $pin]] \t]
    }
  }
}

# Every cell of the three trees, by its part in the plan, with the timing at its clock input.
# scan_clk reaches both muxes through the port's input buffer.
set scan_cells {}
set pins [net_loads [get_ports scan_clk]]
while {[llength $pins]} {
  set next {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
      lappend scan_cells $cell
      lappend next {*}[net_loads [output_pin $cell]]
    }
  }
  set pins $next
}
foreach cell $scan_cells {
  puts $out [join [list clockcell scan input [get_full_name $cell] [get_property $cell ref_name] \
    {*}[place_of $cell] {*}[timing_of [get_pins -of_objects $cell -filter "direction == input"]]] \t]
}

foreach domain {core ring} mux [list $core_mux $ring_mux] {
  foreach cell [concat $mux [clock_tree_cells [output_pin $mux]]] {
    set name [get_full_name $cell]
    set kind tree
    foreach {pattern label} {clk_root* root clk_trunk_* trunk clk_tap_* tap clk_pad* pad clk_sram* sram_driver
        clk_branch_* branch eco_ring_pad* pad u_icg_* gate} {
      if {[string match $pattern $name]} {
        set kind $label
      }
    }
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    if {$cell eq $mux} {
      set kind mux
      set input [get_pins -of_objects $cell -filter "name == [expr {$mode eq "shift" ? "B1" : "A1"}]"]
    } elseif {[string match ICG* [get_property $cell ref_name]]} {
      set input [get_pins -of_objects $cell -filter "name == CLK"]
    }
    puts $out [join [list clockcell $domain $kind $name [get_property $cell ref_name] {*}[place_of $cell] \
      {*}[timing_of $input]] \t]
  }
}

# Cells and area: fill and tap cells are not instances of the design
set counts {cells 0 slvt 0}
set areas {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob -- [$master getType] {
    BLOCK {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    }
    CORE_SPACER {}
    CORE_WELLTAP {
      dict set areas taps [expr {[dict get $areas taps] + $area}]
    }
    default {
      dict incr counts cells
      if {[string match *_SL [$master getName]]} {
        dict incr counts slvt
      }
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
}
set core [$block getCoreArea]
puts $out [join [list cells [dict get $counts cells] [dict get $counts slvt]] \t]
puts $out [join [list area [format %.1f [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]] \
  [format %.1f [dict get $areas cells]] [format %.1f [dict get $areas taps]] [format %.1f [dict get $areas macros]]] \t]
# The closing line tells a whole run from one cut short.
puts $out end
close $out
