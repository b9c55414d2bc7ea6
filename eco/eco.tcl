# Timing ECO on the routed database
#
# We take the finished layout, time it on extracted wires at both corners, and let the
# repair mend what setup and hold still miss. Only new and resized cells move, only the nets
# at their pins lose their wires, and the router draws those again around the rest.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc
set block [ord::get_db_block]
set corners $::env(CORNERS)
set report $::env(REPORTS_DIR)/eco.rpt
set_propagated_clock [all_clocks]

# Parasitics: the sign-off run's, one file per corner, where ECO_SPEF names them
proc read_parasitics {} {
  global corners
  if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    foreach corner $corners file $::env(ECO_SPEF) {
      log_cmd read_spef -corner $corner $file
    }
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco_in.spef
    foreach corner $corners {
      log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/eco_in.spef
    }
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
read_parasitics
report_slack "Before the ECO"

# Cells as they stand, to find what the repair adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted wires, with the flow's own pin access rule for the incremental route
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again -few_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_placing_again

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

read_parasitics
report_slack "After the ECO"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
