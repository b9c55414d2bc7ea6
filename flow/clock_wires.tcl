# Wire estimates of the planned clock nets, as sign-off's extraction prices them
#
# The estimates price a net at one rate for its kind, whatever its non-default rule. On the
# layout of run r01 they put the SRAM clock pins 60 to 90 ps later than extraction, and hold
# repair padded every SRAM input against that clock. After each estimate, the trunk nets take
# the values of an estimate at the trunk's own rate, and every SRAM clock net takes a line
# fitted to sign-off's extraction. That extraction gives these nets about 3.7 times the
# resistance that the router's own extraction does, so the fit follows the one that judges.

# Nets under a non-default rule
proc rule_nets {rule} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set ndr [$net getNonDefaultRule]
    if {$ndr ne "NULL" && [$ndr getName] eq $rule} {
      lappend nets [sta::db_net_to_sta $net]
    }
  }
  return $nets
}

proc driver_pin {net} {
  get_pins -of_objects $net -filter "direction == output"
}

proc load_pins {net} {
  get_pins -of_objects $net -filter "direction == input"
}

# Pi models and Elmore delays of the nets as they stand, in the session's units
proc record_wires {nets} {
  set record {}
  foreach net $nets {
    set driver [driver_pin $net]
    lassign [sta::find_pi_elmore $driver rise max] c2 rpi c1
    set loads {}
    foreach load [load_pins $net] {
      lappend loads $load [lindex [sta::find_elmore $driver $load rise max] 0]
    }
    lappend record [list $driver [list $c2 $rpi $c1] $loads]
  }
  return $record
}

proc apply_wires {record} {
  foreach entry $record {
    lassign $entry driver pi loads
    lassign $pi c2 rpi c1
    sta::set_pi_model $driver [expr {$c2 * 1e15}] [expr {$rpi * 1e-3}] [expr {$c1 * 1e15}]
    foreach {load elmore} $loads {
      sta::set_elmore $driver $load [expr {$elmore * 1e12}]
    }
  }
}

# An SRAM clock net is one driver and the clock pins of one macro, which stand close together,
# so it is a uniform line from the driver to the pins' centre with their load at its end. The
# resistance has a fixed part for the via stacks from the cell and pin layers up to M7. Units:
# kohm, fF, ps.
proc annotate_sram_wires {} {
  set access $::env(CTS_SRAM_WIRE_ACCESS)
  set rate_r $::env(CTS_SRAM_WIRE_RES)
  set rate_c $::env(CTS_SRAM_WIRE_CAP)
  foreach net [rule_nets clk_sram] {
    set driver [driver_pin $net]
    set loads [load_pins $net]
    lassign [pin_xy $driver] x0 y0
    set x1 0.0
    set y1 0.0
    foreach load $loads {
      lassign [pin_xy $load] x y
      set x1 [expr {$x1 + $x / [llength $loads]}]
      set y1 [expr {$y1 + $y / [llength $loads]}]
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set r [expr {$access + $rate_r * $length}]
    set c [expr {$rate_c * $length}]
    set cl [get_property $net pin_capacitance]

    # driving-point moments of the line, reduced to a pi model
    set y1 [expr {$c + $cl}]
    set y2 [expr {-$r * ($cl * $cl + $cl * $c + $c * $c / 3.0)}]
    set y3 [expr {$r * $r * (pow($cl, 3) + 4.0 / 3.0 * $cl * $cl * $c + 2.0 / 3.0 * $cl * $c * $c + 2.0 / 15.0 * pow($c, 3))}]
    set c1 [expr {$y2 * $y2 / $y3}]
    set rpi [expr {-$y3 * $y3 / pow($y2, 3)}]
    sta::set_pi_model $driver [expr {$y1 - $c1}] $rpi $c1
    foreach load $loads {
      sta::set_elmore $driver $load [expr {$r * ($c / 2.0 + $cl)}]
    }
  }
}

# Estimate from the placement or the global routes, then the planned nets' own values. On global
# routes the trunk already comes within a few ps of extraction.
proc estimate_clock_wires {{source placement}} {
  if {$source eq "placement"} {
    set_wire_rc -signal -resistance $::env(CTS_BALANCE_WIRE_RES) -capacitance $::env(CTS_BALANCE_WIRE_CAP)
    estimate_parasitics -placement
    set trunk [record_wires [rule_nets clk_trunk]]
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    apply_wires $trunk
  } else {
    estimate_parasitics -global_routing
  }
  annotate_sram_wires
}
