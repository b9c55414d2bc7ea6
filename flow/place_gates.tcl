# Regional clock gates at the centroids of the registers and macro clock pins they drive

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {int($sum_x / $sinks - $width / 2.0)}]
  set y [expr {int($sum_y / $sinks - $height / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set units [[$block getTech] getLefUnits]
  utl::info FLW 921 [format "Clock gate %s with %d sinks at (%.1f, %.1f) um." [$inst getName] $sinks \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
