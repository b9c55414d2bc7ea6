# Clock net queries shared by the tree scripts and the clock report

# Input pins on the net that an output pin drives
proc net_loads {driver} {
  get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"
}

proc output_pin {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

# Clock pins of registers and macros below a driver, through buffers and inverters
proc clock_leaves {driver} {
  set leaves {}
  foreach pin [net_loads $driver] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
      lappend leaves {*}[clock_leaves [output_pin $cell]]
    } else {
      lappend leaves $pin
    }
  }
  return $leaves
}

# Pin position in microns
proc pin_xy {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Rising clock arrival at a pin: late, early, or midway between them as sign-off takes it
proc clock_arrival {pin {side mid}} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  switch $side {
    late {return $late}
    early {return $early}
    default {return [expr {($early + $late) / 2.0}]}
  }
}

# Region of a regional clock gate, from its instance name (u_icg_REGION)
proc gate_region {gate} {
  regexp {^u_icg_([a-z0-9]+)} [get_full_name $gate] -> region
  return $region
}

proc is_macro {cell} {
  [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

# Buffers, inverters and clock gates below a driver, the gates' own trees included
proc clock_tree_cells {driver} {
  set cells {}
  foreach pin [net_loads $driver] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]]} {
      lappend cells $cell {*}[clock_tree_cells [output_pin $cell]]
    }
  }
  return $cells
}
