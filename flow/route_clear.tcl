# Routing obstructions of route_pin_access.tcl off the routed database

set block [ord::get_db_block]
set count 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
    incr count
  }
}
utl::info FLW 962 "Removed $count M5 routing obstructions."
