# Timing ECO on the routed database
#
# We take the finished layout, time it on extracted wires at both corners, pad the ring_clk
# tree for shift mode, and let the repair mend what setup and hold still miss in either mode.
# Only new and resized cells move, only the nets at their pins lose their wires, and the
# router draws those again around the rest.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc
set block [ord::get_db_block]
set corners $::env(CORNERS)
set report $::env(REPORTS_DIR)/eco.rpt
set_propagated_clock [all_clocks]

# Parasitics: the sign-off run's, one file per corner, where ECO_SPEF names them, else our own
# extraction, which the layout after the ECO always gets
proc read_parasitics {stem} {
  global corners
  if {$stem eq "eco_in" && [info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    foreach corner $corners file $::env(ECO_SPEF) {
      log_cmd read_spef -corner $corner $file
    }
    return
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner $corners {
    log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }
}

proc report_slack {title} {
  global corners report
  set channel [open $report a]
  puts $channel "\n$title"
  close $channel
  foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format end >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 3 -format end >> $report
  }
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_tns >> $report
}

file delete $report
read_parasitics eco_in
report_slack "Before the ECO"

# Cells as they stand, to find what the repair adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Incremental session, with the flow's own pin access rule
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# In shift mode the ring_clk and core_clk registers share scan_clk, but the ring tree is about
# a third as deep as the padded core tree, so every ring to core path missed hold by up to
# 160 ps at SS. Pads between the ring clock mux and the ring tree's root bring the ring
# registers to the core registers' mean arrival at the slow corner.
source $::env(FLOW_DIR)/clock_sinks.tcl

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![is_macro [get_cells -of_objects $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin late]}]
  }
  expr {$sum / [llength $pins]}
}

set target [mean_late_arrival [register_clock_pins core_clk]]
set ring_pins [register_clock_pins ring_clk]
set ring_mux [get_cells -of_objects [net_loads [get_ports ring_clk]]]
set ring_root [net_loads [output_pin $ring_mux]]
set mean [mean_late_arrival $ring_pins]
set pads 0

# The tree stage keeps its cells untouched; the root buffer is freed only while the pads go in.
set root_cells [get_cells -of_objects $ring_root]
unset_dont_touch $root_cells
while {$target - $mean > $::env(ECO_RING_TOLERANCE)} {
  set pad [insert_buffer -load_pins $ring_root -buffer_cell $::env(ECO_RING_PAD_CELL) \
    -location [pin_xy [lindex $ring_root 0]] -buffer_name eco_ring_pad -net_name eco_ring_pad]
  set_dont_touch $pad
  set after [mean_late_arrival $ring_pins]
  if {$after - $mean <= 0} {
    utl::error FLW 972 "A ring_clk pad added no delay."
  }
  set mean $after
  incr pads
}
set_dont_touch $root_cells
utl::info FLW 973 [format "ring_clk registers: %d pads, mean arrival %.1f against %.1f." $pads $mean $target]

# Setup, then hold, on the extracted wires
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again -few_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again

# Hold in shift mode, which the flow never timed. The shift constraints replace the functional
# ones for the rest of the session.
set_mode shift
set ::clock_tree_built 1
source $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
report_slack "Shift mode before its hold repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again

# The unchanged cells are locked, so that legalizing moves only the new and resized ones.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental

# Nets at a changed or moved cell are routed afresh.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 971 "[llength $changed] cells added or resized, [dict size $touched] nets routed again."

# Route, fill and connect
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
source $::env(POST_DETAIL_ROUTE_TCL)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The finish stage of the variant times the functional mode again, from eco_in.sdc.
read_parasitics eco_out
report_slack "Shift mode after the ECO"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
