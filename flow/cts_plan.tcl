# core_clk trunk, gate clones and ungated taps ahead of the tree builder

source [file join [file dirname [info script]] clock_sinks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set mux_cell AO22x2_ASAP7_75t_L
set gate_cell ICGx4_ASAP7_75t_L
set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set branch_cell BUFx4_ASAP7_75t_L

# Trunk rule: double width and spacing on M6 and M7, where every clock net above the leaves runs
create_ndr -name clk_trunk \
  -width {M1:M5 *1 M6:M7 *2 M8:M9 *1} \
  -spacing {M1:M5 *1 M6:M7 *2 M8:M9 *1}
set_routing_layers -clock $::env(TRUNK_LAYERS)

# SRAM clock rule: the next widths that the layers allow, for the 95 um runs up the pin channels
# to the 25 fF clock pins, which at double width still reached 80 ps at TT
create_ndr -name clk_sram \
  -width {M1:M4 *1 M5 0.12 M6:M7 0.16 M8:M9 *1} \
  -spacing {M1:M4 *1 M5:M7 0.072 M8:M9 *1}

# Test muxes stay where placement put them, next to their clock pins. The wrappers' RVT muxes and
# gates are the first cells of every clock path, so they become LVT here, the gates at four times
# the drive.
set core_mux [get_cells -of_objects [net_loads [get_ports core_clk]]]
set ring_mux [get_cells -of_objects [net_loads [get_ports ring_clk]]]
foreach mux [list $core_mux $ring_mux] {
  replace_cell $mux [get_lib_cells */$mux_cell]
  [sta::sta_to_db_inst $mux] setPlacementStatus FIRM
}
set gates [get_cells -filter "ref_name =~ ICG*"]
foreach gate $gates {
  replace_cell $gate [get_lib_cells */$gate_cell]
}

# A gate grows to the right in place, and one that stood against a tap cell now overlaps it. The
# gates are firm, so the tree builder's legalizer would leave them there: where one overlaps a
# fixed cell, they move for one legalization.
set overlaps 0
foreach gate $gates {
  set box [[sta::sta_to_db_inst $gate] getBBox]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIXED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set other [$inst getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      utl::info FLW 943 "[get_full_name $gate] overlaps [$inst getName] at its new size."
      incr overlaps
    }
  }
}
if {$overlaps} {
  foreach gate $gates {
    [sta::sta_to_db_inst $gate] setPlacementStatus PLACED
  }
  detailed_placement
  foreach gate $gates {
    [sta::sta_to_db_inst $gate] setPlacementStatus FIRM
  }
}

# A region's registers far from its gate move behind a clone of the gate, placed at their centroid
# and driven by the same enable, where there are enough of them to pay for it. The ingress region
# has a few hundred registers beside the framer, and its tree would otherwise span the die.
set clone_distance $::env(CTS_CLONE_DISTANCE)
foreach gate $gates {
  lassign [pin_xy [output_pin $gate]] gate_x gate_y
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin [net_loads [output_pin $gate]] {
    lassign [pin_xy $pin] x y
    if {![is_macro [get_cells -of_objects $pin]] && abs($x - $gate_x) > $clone_distance} {
      lappend far $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $far] < $::env(CTS_CLONE_MIN)} {
    continue
  }
  set name [regsub {\..*} [get_full_name $gate] {}]_far
  set clone [make_instance $name.u_icg [get_lib_cells */$gate_cell]]
  foreach port {CLK ENA SE} {
    connect_pin [get_nets -of_objects [get_pins -of_objects $gate -filter "name == $port"]] \
      [get_pins -of_objects $clone -filter "name == $port"]
  }
  set gated [make_net ${name}_gclk]
  connect_pin $gated [output_pin $clone]
  foreach pin $far {
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin $gated $pin
  }
  set inst [sta::sta_to_db_inst $clone]
  $inst setLocation [expr {round($sum_x / [llength $far] * $dbu)}] [expr {round($sum_y / [llength $far] * $dbu)}]
  $inst setPlacementStatus PLACED
  utl::info FLW 942 "[llength $far] registers of [get_full_name $gate] go behind $name.u_icg."
}
set gates [get_cells -filter "ref_name =~ ICG*"]

# Root buffer just north of the core mux
lassign [pin_xy [output_pin $core_mux]] root_x mux_y
insert_buffer -net [get_nets -of_objects [output_pin $core_mux]] -buffer_cell $trunk_cell \
  -location [list $root_x [expr {$mux_y + $row_height}]] -buffer_name clk_root -net_name clk_root
set root [get_cells clk_root*]

# SRAM clock pins leave their gate's net until the tree below the gate is built. Their wires run
# 85 um up a pin channel without rows, and the tree builder would hold every register of the bank
# groups back to them.
foreach gate $gates {
  set macro_pins {}
  foreach pin [net_loads [output_pin $gate]] {
    if {[is_macro [get_cells -of_objects $pin]]} {
      lappend macro_pins $pin
    }
  }
  if {[llength $macro_pins]} {
    set held [make_net [regsub {\..*} [get_full_name $gate] {}]_sram_clk]
    foreach pin $macro_pins {
      disconnect_pin [get_nets -of_objects $pin] $pin
      connect_pin $held $pin
    }
  }
}

# Ungated taps, one each side of the entry, at the centroid of their registers
set taps {}
foreach side {west east} sign {-1 1} {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin [net_loads [output_pin $root]] {
    lassign [pin_xy $pin] x y
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] \
        && $sign * ($x - $root_x) >= 0} {
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set count [llength $pins]
  if {$count} {
    lappend taps [insert_buffer -load_pins $pins -buffer_cell $tap_cell \
      -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      -buffer_name clk_tap_$side -net_name clk_tap_$side]
  }
}

# A branch buffer beside each gate and tap takes the end of the long trunk wire. The gates' own
# clock pins then see a sharp edge, and the pads that cts_balance.tcl puts in after the branch
# buffer leave the trunk's load as it is.
set trunk_sinks {}
foreach cell [concat $gates $taps] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    set input [get_pins -of_objects $cell -filter "name == CLK"]
    set name [gate_region $cell]
  } else {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set name tap
  }
  set branch [insert_buffer -load_pins [list $input] -buffer_cell $branch_cell \
    -location [pin_xy $input] -buffer_name clk_branch_$name -net_name clk_branch_$name]
  lappend trunk_sinks [get_pins -of_objects $branch -filter "direction == input"]
}

# Trunk line in the middle of the strip under the macro row
set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}
set trunk_y [expr {($macro_bottom + [$core yMin]) / 2.0 / $dbu}]
set trunk_y [expr {round($trunk_y / $row_height) * $row_height}]
set trunk_cell_width [expr {double([[[ord::get_db] findMaster $trunk_cell] getWidth]) / $dbu}]

# One trunk buffer each side, where the riser from the root meets the trunk line, drives the gates
# and taps of its side. The root's own net stays short, and every gate, the nearest one too, sees
# the same stages from the root, so that the padding found at SS holds at FF.
foreach side {west east} sign {-1 1} {
  set pins {}
  foreach pin $trunk_sinks {
    lassign [pin_xy $pin] x y
    if {$sign * ($x - $root_x) >= 0} {
      lappend pins $pin
    }
  }
  if {[llength $pins]} {
    insert_buffer -load_pins $pins -buffer_cell $trunk_cell \
      -location [list [expr {$root_x + $sign * $trunk_cell_width}] $trunk_y] \
      -buffer_name clk_trunk_$side -net_name clk_trunk_$side
  }
}

foreach cell [get_cells {clk_root* clk_trunk_*}] {
  assign_ndr -ndr clk_trunk -net [get_full_name [get_nets -of_objects [output_pin $cell]]]
}

# Tree builder below the gates and taps only, and the whole ring_clk tree. The flow's own
# clock_tree_synthesis call reads CTS_ARGS after this hook, so the nets found here go there.
set tree_nets {}
foreach cell [concat $gates [get_cells clk_tap_*] $ring_mux] {
  lappend tree_nets [get_full_name [get_nets -of_objects [output_pin $cell]]]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
utl::info FLW 941 "Trunk at y [format %.2f $trunk_y] um; trees on $tree_nets."
