# Macro pin access ahead of global routing
#
# The link memories' LEF stops its M4 obstruction 0.1 um short of the pin edge, while the
# macro's own M4 supply stripes run on to 24 nm from the pins, end to end with them. Left
# alone, the router drops a pin's via on the M5 track over that strip, and the via's M4
# enclosure then breaks spacing to the stripe (53 markers on the east link memory). An M5
# obstruction over the strip makes it reach those pins on M4 from outside the macro, as it
# does at the banks, whose obstruction covers the whole macro. route_clear.tcl takes the
# obstructions off again once the wires are drawn.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]

# master box to die coordinates, for the orientations that the floorplan uses
proc macro_box {inst x0 y0 x1 y1} {
  set bbox [$inst getBBox]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]] }
    MY { return [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMax] - $x0}] [expr {[$bbox yMin] + $y1}]] }
    MX { return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMax] - $y1}] [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMax] - $y0}]] }
    R180 { return [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMax] - $y1}] [expr {[$bbox xMax] - $x0}] [expr {[$bbox yMax] - $y0}]] }
    default { utl::error FLW 960 "[$inst getName] has orientation [$inst getOrient], which the pin access script does not map." }
  }
}

set strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set bbox [$inst getBBox]

  # M4 obstruction extent in x
  set obstruction_x0 {}
  set obstruction_x1 {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] == $m4} {
      lassign [macro_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set obstruction_x0 [expr {$obstruction_x0 eq "" ? $x0 : min($obstruction_x0, $x0)}]
      set obstruction_x1 [expr {$obstruction_x1 eq "" ? $x1 : max($obstruction_x1, $x1)}]
    }
  }
  if {$obstruction_x0 eq ""} {
    continue
  }

  # Signal pins on M4 along the west and east edges
  set west {}
  set east {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] != $m4} {
          continue
        }
        set pin [macro_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[lindex $pin 0] == [$bbox xMin]} {
          lappend west $pin
        } elseif {[lindex $pin 2] == [$bbox xMax]} {
          lappend east $pin
        }
      }
    }
  }

  # One strip per edge, from the obstruction to the pins' inner ends, over the pins' span
  foreach side {west east} {
    set pins [set $side]
    if {![llength $pins]} {
      continue
    }
    set low [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
    set high [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
    if {$side eq "west"} {
      set x0 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
      set x1 $obstruction_x0
    } else {
      set x0 $obstruction_x1
      set x1 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
    }
    if {$x1 > $x0} {
      odb::dbObstruction_create $block $m5 $x0 $low $x1 $high
      incr strips
    }
  }
}
utl::info FLW 961 "$strips macro pin edges get an M5 obstruction over their open strip."
