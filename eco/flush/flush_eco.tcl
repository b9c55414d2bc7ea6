# Functional ECO of a release on the routed database of the release before it, as the flow
# variant ECO_NAME (flush, release 1.1, unless set)
#
# The layout takes on the target netlist through the hook, which places the new cells, mends the
# setup slack that the edit cost, and routes the changed nets globally. Every released cell is
# locked meanwhile, so only new cells and released gates that the repair rebuilds move. Fill and
# decaps go back where no changed cell sits, the gaps are filled, and the changed nets are routed
# in detail.

source $::env(SCRIPTS_DIR)/load.tcl
set variant [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "flush"}]
load_design ${variant}_in.odb ${variant}_in.sdc
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/${variant}_eco.rpt

# Cells as released, fill apart
set fill_masters {}
foreach pattern $::env(FILL_CELLS) {
  foreach master [[ord::get_db] findMaster $pattern] {
    lappend fill_masters [$master getName]
  }
}
set before [dict create]
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters || [string match DECAP* $master]} {
    lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set before [$inst getName] [list $master [$inst getLocation]]
  }
}
remove_fillers

# Netlist change, with the released cells locked
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLUSH_NETLIST_HOOK)
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# New gates take the stage's prefix; new registers keep the names that the RTL gives them.
set added {}
set count 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst rename ${variant}_eco[incr count]
  }
  lappend added $inst
}
set removed {}
set resized {}
set moved {}
dict for {name cell} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  lassign $cell master location
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  if {[$inst getLocation] ne $location} {
    lappend moved $name
  }
}

# Released fill goes back wherever no new, resized or moved cell now stands; rows are indexed
# by their y. Repair may size a released cell up, which then covers fill beside it.
set taken [dict create]
foreach inst $added {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach name [lsort -unique [concat $resized $moved]] {
  set box [[$block findInst $name] getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_removed {}
foreach cell $fill {
  lassign $cell name master x y orient
  set width [[[ord::get_db] findMaster $master] getWidth]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ${variant}_fill_ $::env(FILL_CELLS)
global_connect
check_placement

# Nets without wires, which detailed routing now draws
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/${variant}_route_drc.rpt -verbose 1
source $::env(POST_DETAIL_ROUTE_TCL)

# Summary
set kinds [dict create]
foreach inst $added {
  dict incr kinds [[$inst getMaster] getName]
}
set channel [open $report w]
puts $channel "cells added: [llength $added]"
dict for {kind number} $kinds {
  puts $channel "  $kind $number"
}
puts $channel "cells removed: [llength $removed]"
foreach name [lsort $removed] {
  puts $channel "  $name"
}
puts $channel "cells resized: [llength $resized]"
foreach name [lsort $resized] {
  puts $channel "  $name"
}
puts $channel "cells moved: [llength $moved]"
foreach name [lsort $moved] {
  puts $channel "  $name"
}
puts $channel "fill and decap cells removed under new cells: [llength $fill_removed]"
foreach name [lsort $fill_removed] {
  puts $channel "  $name"
}
puts $channel "nets without wires before detailed routing: $rerouted"
close $channel
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
