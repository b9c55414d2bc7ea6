# SRAM clock drivers, branch padding to one arrival, and timing repair on the built tree

source [file join [file dirname [info script]] clock_sinks.tcl]
source [file join [file dirname [info script]] clock_wires.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set sram_cell BUFx12f_ASAP7_75t_L
set branch_cell BUFx4_ASAP7_75t_L
set pad_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set tolerance $::env(CTS_BALANCE_TOLERANCE)

# New cells are legalized before every measurement, since the rows under the macros move them
# by up to 12 um.
proc settle {} {
  detailed_placement
  estimate_clock_wires placement
}

proc mean_arrival {leaves} {
  set sum 0.0
  foreach pin $leaves {
    set sum [expr {$sum + [clock_arrival $pin late]}]
  }
  expr {$sum / [llength $leaves]}
}

# Pads stand beside the branch's input pins. Each new pad is tried in every size, the size that
# lands nearest the target stays, and a pad that brings the mean no nearer is taken out again.
proc pad_branch {pins leaves target {name clk_pad}} {
  upvar pad_cells pad_cells tolerance tolerance
  set mean [mean_arrival $leaves]
  set pads 0
  while {$target - $mean > $tolerance} {
    set pad [insert_buffer -load_pins $pins -buffer_cell [lindex $pad_cells 0] \
      -location [pin_xy [lindex $pins 0]] -buffer_name $name -net_name $name]
    set best {}
    foreach cell $pad_cells {
      replace_cell $pad [get_lib_cells */$cell]
      settle
      set gap [expr {abs($target - [mean_arrival $leaves])}]
      if {![llength $best] || $gap < [lindex $best 1]} {
        set best [list $cell $gap]
      }
    }
    if {[lindex $best 1] >= abs($target - $mean)} {
      remove_buffers $pad
      settle
      break
    }
    replace_cell $pad [get_lib_cells */[lindex $best 0]]
    settle
    set mean [mean_arrival $leaves]
    incr pads
  }
  utl::info FLW 951 [format "Branch %s: %d pads, mean arrival %.1f against %.1f." \
    [get_full_name [lindex $pins 0]] $pads $mean $target]
}

# SRAM clock pins back on their gate, each macro behind a driver at the mouth of its pin channel
# and a small buffer in front of it. The pads go between the two, so that padding one macro
# leaves the load on its gate, and with it every other arrival below the gate, as it is.
set sram_drivers {}
foreach held [get_nets -quiet *_sram_clk] {
  foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    if {"[regsub {\..*} [get_full_name $gate] {}]_sram_clk" eq [get_full_name $held]} {
      set gated [get_nets -of_objects [output_pin $gate]]
    }
  }
  set pins [get_pins -of_objects $held]
  foreach pin $pins {
    disconnect_pin $held $pin
    connect_pin $gated $pin
  }
  delete_net $held
  foreach name [lsort -unique [lmap pin $pins {get_full_name [get_cells -of_objects $pin]}]] {
    set macro [get_cells $name]
    set macro_pins {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_full_name [get_nets -quiet -of_objects $pin]] eq [get_full_name $gated]} {
        lappend macro_pins $pin
      }
    }
    lassign [pin_xy [lindex $macro_pins 0]] x y
    set bottom [expr {double([[[sta::sta_to_db_inst $macro] getBBox] yMin]) / $dbu}]
    set mouth [list $x [expr {$bottom - $row_height}]]
    set driver [insert_buffer -load_pins $macro_pins -buffer_cell $sram_cell -location $mouth \
      -buffer_name clk_sram -net_name clk_sram]
    assign_ndr -ndr clk_sram -net [get_full_name [get_nets -of_objects [output_pin $driver]]]
    set driver_input [get_pins -of_objects $driver -filter "direction == input"]
    insert_buffer -load_pins [list $driver_input] -buffer_cell $branch_cell -location $mouth \
      -buffer_name clk_branch_sram -net_name clk_branch_sram
    lappend sram_drivers $driver
  }
}

# The tree builder balances each net it is given on its own, and the regions differ five-fold in
# size. So the slowest region's mean late arrival becomes the target, and every other gate and tap
# gets pads until its mean meets it. A gate that also drives SRAM drivers is padded below itself,
# so that the drivers keep the gate's own arrival, and the SRAM drivers are padded last.
set branches {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set below {}
  foreach pin [net_loads [output_pin $gate]] {
    if {![string match clk_branch_sram* [get_full_name [get_cells -of_objects $pin]]]} {
      lappend below $pin
    }
  }
  if {[llength $below] < [llength [net_loads [output_pin $gate]]]} {
    set leaves {}
    foreach pin [clock_leaves [output_pin $gate]] {
      if {![is_macro [get_cells -of_objects $pin]]} {
        lappend leaves $pin
      }
    }
    dict set branches $below $leaves
  } else {
    dict set branches [get_pins -of_objects $gate -filter "name == CLK"] [clock_leaves [output_pin $gate]]
  }
}
foreach tap [get_cells -quiet clk_tap_*] {
  dict set branches [get_pins -of_objects $tap -filter "direction == input"] [clock_leaves [output_pin $tap]]
}
settle
set target 0.0
dict for {pins leaves} $branches {
  set target [expr {max($target, [mean_arrival $leaves])}]
}
dict for {pins leaves} $branches {
  pad_branch $pins $leaves $target
}
foreach driver $sram_drivers {
  pad_branch [get_pins -of_objects $driver -filter "direction == input"] \
    [clock_leaves [output_pin $driver]] $target
}

# In shift mode both roots pass scan_clk, and the ring tree, about a third as deep as the padded
# core tree, clocked the ring registers about 200 ps ahead of the core registers. Pads between
# the ring clock mux and the ring tree's root bring the ring registers' mean late arrival to the
# core registers' mean. The muxes stand next to their clock ports, so the functional clocks give
# the shift-mode offset to within a few ps.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_macro [get_cells -of_objects $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}
set ring_mux [get_cells -of_objects [net_loads [get_ports ring_clk]]]
set tolerance $::env(CTS_RING_TOLERANCE)
pad_branch [net_loads [output_pin $ring_mux]] [register_clock_pins ring_clk] \
  [mean_arrival [register_clock_pins core_clk]] clk_ring_pad

# The repair would size the tree's cells with the rest and undo the balance, so every cell from
# the test muxes down is kept as it stands.
foreach root [list [get_ports core_clk] [get_ports ring_clk]] {
  foreach mux [get_cells -of_objects [net_loads $root]] {
    set_dont_touch [concat $mux [clock_tree_cells [output_pin $mux]]]
  }
}

# Timing repair against the port budgets of the built tree, on the same clock wire values as
# the balance
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_clock_wires placement
set sram_pins [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells clk_sram*] -filter "direction == output"]] -filter "direction == input"]
set sram_before [mean_arrival $sram_pins]
repair_timing_helper
detailed_placement
check_placement -verbose
utl::info FLW 952 [format "SRAM clock pins: mean late arrival %.1f before the repair, %.1f after." \
  $sram_before [mean_arrival $sram_pins]]
