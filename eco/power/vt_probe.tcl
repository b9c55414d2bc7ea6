# Logic power at the sustained workload after swapping LVT cells to RVT, one class after another

set run $::env(POWER_RUN)
source [file join [file dirname [info script]] power_session.tcl]
load_power_session $run $run/layout/final.odb $run/parasitics/TT.spef

# Classes in the order of the swaps
proc class_of {name master} {
  if {[regexp {^clkbuf_} $name]} { return "clock tree builder buffers" }
  if {[regexp {^(clk_|eco_ring_pad)} $name] || [regexp {^(CKINV|ICG)} $master]} { return "other clock cells" }
  if {[regexp {^(hold|eco_func_hold|eco_shift_hold)[0-9]+$} $name]} { return "hold pads" }
  if {[regexp {^(BUF|INV|HB)} $master]} { return "other buffers and inverters" }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} { return "flops" }
  return "other combinational cells"
}
set classes {
  "clock tree builder buffers"
  "other clock cells"
  "hold pads"
  "other buffers and inverters"
  "other combinational cells"
  "flops"
}

set logic {}
foreach class $classes { dict set members $class {} }
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[[sta::sta_to_db_inst $inst] getMaster] eq "NULL"} continue
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  lappend logic $inst
  if {[string match *_ASAP7_75t_L $master]} {
    dict lappend members [class_of [get_full_name $inst] $master] $inst
  }
}

proc logic_power {cells} {
  set total 0.0
  set leakage 0.0
  foreach inst $cells {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leak all
    set total [expr {$total + $all}]
    set leakage [expr {$leakage + $leak}]
  }
  list [format %.4f [expr {$total * 1e3}]] [format %.4f [expr {$leakage * 1e3}]]
}

set channel [open $::env(POWER_OUT).part w]
puts $channel [join {step cells_swapped logic_mw logic_leakage_mw} \t]
puts $channel [join [list "release 1.2 as signed off" 0 {*}[logic_power $logic]] \t]
flush $channel

# Each class goes to the RVT master of the same function and size, on top of the classes before it.
set swapped 0
foreach class $classes {
  foreach inst [dict get $members $class] {
    set master [get_property $inst ref_name]
    set target [regsub {_L$} $master _R]
    if {[llength [get_lib_cells -quiet */$target]] == 0} {
      puts "Error: no RVT master $target for $master"
      exit 1
    }
    replace_cell $inst $target
    incr swapped
  }
  source $run/activity/activity.tcl
  puts $channel [join [list "$class to RVT" $swapped {*}[logic_power $logic]] \t]
  flush $channel
}
close $channel
file rename -force $::env(POWER_OUT).part $::env(POWER_OUT)
