# Target netlist of the functional ECO: the patched RTL's synthesized netlist with the layout's own
# additions carried over from the released database (scan flops, chains, scan outputs, gate
# clones), so that it differs from the released layout only where the RTL changed.
# openroad -exit target_netlist.tcl, with TARGET_SYNTH, TARGET_LINKS, TARGET_OUT and TARGET_NEW set

source [file join [file dirname [info script]] .. .. flow corner_libs.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_corner_libs SS
read_verilog $::env(TARGET_SYNTH)
link_design txs

set db [ord::get_db]
set block [ord::get_db_block]

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc find {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO target: $name of the released layout is not in the new netlist"
  }
  return $inst
}

# Scan swap, as the layout does it
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> rest]} {
    if {[string match DFF* $master_name]} {
      error "ECO target: no scan twin for [$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFH$rest] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
}

# Links of the released layout
set links {}
set channel [open $::env(TARGET_LINKS)]
while {[gets $channel line] >= 0} {
  lappend links [split $line "\t"]
}
close $channel

# Gate clones: same cell and inputs as the gate they copy
foreach link $links {
  lassign $link kind name pin
  if {[string match ICG* $kind] && $pin eq "CLK" && [$block findInst $name] eq "NULL"} {
    set original [find [regsub {_far\.} $name .]]
    set clone [odb::dbInst_create $block [$original getMaster] $name]
    foreach gate_pin {CLK ENA SE} {
      [$clone findITerm $gate_pin] connect [[$original findITerm $gate_pin] getNet]
    }
    output_net $clone GCLK
  }
}

# Driver net of a link, with the inversions the layout put in front of an output port
proc link_net {driver_kind driver driver_pin} {
  global block
  if {$driver_kind eq "port"} {
    return [[$block findBTerm $driver] getNet]
  }
  return [output_net [find $driver] $driver_pin]
}

# Scan inputs and clock pins of every released register
set released [dict create]
set previous [dict create]
foreach link $links {
  lassign $link kind name pin driver_kind driver driver_pin inversions
  if {![string match SDF* $kind]} {
    continue
  }
  dict set released $name 1
  set iterm [[find $name] findITerm $pin]
  set net [link_net $driver_kind $driver $driver_pin]
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
  }
  if {$pin eq "SI" && $driver_kind eq "inst"} {
    dict set previous $name $driver
  }
  if {$pin eq "CLK"} {
    dict set gate_of $name $driver
  }
}

# Chains, from each scan output back to its scan input
set chains {}
foreach link $links {
  lassign $link kind name pin driver_kind driver driver_pin inversions
  if {$kind ne "port"} {
    continue
  }
  set length 0
  set flop $driver
  while {1} {
    incr length
    if {![dict exists $previous $flop]} {
      break
    }
    set flop [dict get $previous $flop]
  }
  lappend chains [list $name $driver $inversions $length [dict get $gate_of $driver]]
}

# New registers: they go, in name order, at the end of the shortest chain that ends on their gate
set new_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $released [$inst getName]]} {
    lappend new_flops [$inst getName]
  }
}
set new_flops [lsort $new_flops]
set by_chain [dict create]
foreach name $new_flops {
  set clock_net [[[find $name] findITerm CLK] getNet]
  set gate ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [[$iterm getInst] getName]
    }
  }
  set best ""
  foreach chain $chains {
    if {[lindex $chain 4] eq $gate && ($best eq "" || [lindex $chain 3] < [lindex $best 3])} {
      set best $chain
    }
  }
  if {$best eq ""} {
    error "ECO target: no chain ends on $gate, the clock of $name"
  }
  dict lappend by_chain [lindex $best 0] $name
}

# Scan outputs: the chain's last register, through an inverter where the chain has odd length
set report [open $::env(TARGET_NEW) w]
foreach chain $chains {
  lassign $chain port last inversions length gate
  set added [expr {[dict exists $by_chain $port] ? [dict get $by_chain $port] : {}}]
  foreach name $added {
    set iterm [[find $name] findITerm SI]
    $iterm disconnect
    $iterm connect [output_net [find $last] QN]
    puts $report [join [list $name $port $last $gate] "\t"]
    set last $name
  }
  set net [output_net [find $last] QN]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {($inversions + [llength $added]) % 2} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] [regsub -all {\W} $port _]_inv]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block "[regsub -all {\W} $port _]_inverted"]
    [$inverter findITerm Y] connect $net
  }
  # the RTL ties its scan outputs low until the layout stitches the chains
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      } else {
        error "ECO target: $port drives [[$iterm getInst] getName] in the new netlist"
      }
    }
  }
  $bterm disconnect
  $bterm connect $net
}
close $report

write_verilog $::env(TARGET_OUT)
