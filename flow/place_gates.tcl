# Regional clock gates at the centroids of the registers and macro clock pins they drive

set block [ord::get_db_block]
set units [[$block getTech] getLefUnits]
lassign $::env(PNR_MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $units)}]
set halo_y [expr {round($halo_y * $units)}]
set core [$block getCoreArea]

# Keep-outs round the macros, where a gate would find no row
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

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
  set x [expr {int($sum_x / $sinks)}]
  set y [expr {int($sum_y / $sinks)}]

  # A centroid over a macro moves just south of it, where the trunk runs.
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set y [expr {$y0 - [[$inst getMaster] getHeight]}]
    }
  }
  set x [expr {max([$core xMin], min($x - [[$inst getMaster] getWidth] / 2, [$core xMax]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::info FLW 921 [format "Clock gate %s with %d sinks, centroid (%.1f, %.1f) um, placed at (%.1f, %.1f) um." \
    [$inst getName] $sinks [expr {$sum_x / $sinks / $units}] [expr {$sum_y / $sinks / $units}] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
