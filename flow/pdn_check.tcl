# Every shape of both supplies joined, macros included; a fault stops the flow
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
