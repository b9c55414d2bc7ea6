# Timing ECO on the routed database
#
# We take the finished layout, time it on extracted wires at both corners, and let the repair
# mend what setup and hold still miss in either mode. Only new and resized cells move, only the
# nets at their pins lose their wires, and the router draws those again around the rest.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc
set block [ord::get_db_block]
set corners $::env(CORNERS)
set report $::env(REPORTS_DIR)/eco.rpt
set_propagated_clock [all_clocks]

# Parasitics: one file per corner as ECO_SPEF names them (eco.mk gives OpenROAD's extraction),
# else our own extraction, which the layout after the ECO always gets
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

# Worst setup and hold slack of each corner in the present mode, for the summary
set summary {}
proc note_slack {mode moment} {
  global corners summary
  foreach corner $corners {
    foreach check {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set summary "$mode $corner [expr {$check eq "max" ? "setup" : "hold"}]" $moment $worst
    }
  }
}

# New cells take a name of the step that made them, so that the cell census tells them apart.
set named [dict create]
proc name_new_cells {prefix} {
  global block before named
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![dict exists $named $name]} {
      set new $prefix[expr {[dict size $named] + 1}]
      $inst rename $new
      dict set named $new $name
    }
  }
}

file delete $report
read_parasitics eco_in
report_slack "Before the ECO"
note_slack func before

# Cells as they stand, to find what the repair adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Incremental session, with the flow's own pin access rule
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Setup, then hold, on the extracted wires
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again -few_cells
name_new_cells eco_setup
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again
name_new_cells eco_func_hold
note_slack func "after repair"

# Hold in shift mode, which the flow never timed. The shift constraints replace the functional
# ones for the rest of the session.
set_mode shift
set ::clock_tree_built 1
source $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
report_slack "Shift mode before its hold repair"
note_slack shift before
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again
name_new_cells eco_shift_hold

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
note_slack shift after

# Summary of the changes and of the slack in ps. The functional mode after routing is in the
# finish stage's report; here it stands after the repair, with the new cells' wires estimated.
set added [dict create]
foreach {name old} $named {
  set kind [regsub {\d+$} $name {}]/[[[$block findInst $name] getMaster] getName]
  dict incr added $kind
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set channel [open $report a]
puts $channel "\nECO summary"
puts $channel "cells added: [dict size $named]"
dict for {kind count} $added {
  puts $channel "  $kind $count"
}
puts $channel "cells resized: $resized"
puts $channel "nets routed again: [dict size $touched]"
puts $channel [format "%-24s %12s %12s" "mode corner check" before after]
dict for {key moments} $summary {
  set before_slack [expr {[dict exists $moments before] ? [format %.1f [dict get $moments before]] : "-"}]
  set after_slack "-"
  foreach moment {"after repair" after} {
    if {[dict exists $moments $moment]} {
      set after_slack [format %.1f [dict get $moments $moment]]
    }
  }
  puts $channel [format "%-24s %12s %12s" $key $before_slack $after_slack]
}
close $channel
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
