# Scan chains, stitched by location after a first global placement
#
# Flops are grouped by functional clock domain, regional clock gate and edge,
# so that no chain crosses a domain and most stay within one gate's subtree.
# A synchronizer's first stage is always followed by its own second stage,
# so no chain ends on it.  SDFH has QN only and every stage inverts, so a
# chain of odd length gets an inverter in front of its scan_out port and
# each chain passes its input through unchanged.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX)
set domain_clocks $::env(SCAN_DOMAIN_CLOCKS)
set async_inputs $::env(SCAN_ASYNC_INPUTS)

# first placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  log_cmd global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# netlist queries
proc single_input {master} {
  set inputs {}
  set outputs 0
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { lappend inputs [$mterm getName] }
      OUTPUT { incr outputs }
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# Input ports in front of an inner clock cell (a clock mux), up to a few levels back
proc ports_behind {inst} {
  set ports {}
  set frontier [list $inst]
  for {set level 0} {$level < 4 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [net_driver [$iterm getNet]] kind object
        if {$kind eq "port"} {
          lappend ports $object
        } elseif {$kind eq "pin"} {
          lappend next [$object getInst]
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $ports]
}

# Domain, regional gate and edge of the clock at a net, back through buffers and gates
proc clock_source {net} {
  set domain_clocks $::env(SCAN_DOMAIN_CLOCKS)
  set gate ""
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    lassign [net_driver $net] kind object
    if {$kind eq "port"} {
      return [list $object $gate $inverted]
    }
    if {$kind eq ""} {
      return [list undriven $gate $inverted]
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    if {[string match "ICG*" [$master getName]]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [single_input $master]
    if {$input ne ""} {
      if {[string match "*INV*" [$master getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm $input] getNet]
      continue
    }
    set clocks {}
    foreach port [ports_behind $inst] {
      if {[lsearch -exact $domain_clocks $port] >= 0} {
        lappend clocks $port
      }
    }
    return [list [join $clocks +] $gate $inverted]
  }
  error "clock trace from [$net getName] does not end"
}

# Flops and ports in the fan-in cone of a net, a few levels of logic back
proc cone_sources {net depth} {
  set sources {}
  set frontier [list $net]
  for {set level 0} {$level <= $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach current $frontier {
      lassign [net_driver $current] kind object
      if {$kind eq "port"} {
        lappend sources [list port $object]
        continue
      }
      if {$kind eq ""} {
        continue
      }
      set inst [$object getInst]
      set master [$inst getMaster]
      if {[is_scan_flop $master]} {
        lappend sources [list flop [$inst getName]]
        continue
      }
      if {[$master isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $sources]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by group
set flops {}
set groups {}
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} {
    continue
  }
  set name [$inst getName]
  lassign [clock_source [[$inst findITerm CLK] getNet]] domain gate inverted
  if {[lsearch -exact $domain_clocks $domain] < 0} {
    error "scan flop $name has no single functional clock (found '$domain')"
  }
  set edge [expr {$inverted ? "fall" : "rise"}]
  dict set flops $name [dict create inst $inst domain $domain gate $gate edge $edge \
    xy [centre $inst]]
  dict lappend groups [list $domain $gate $edge] $name
}

# Flops whose D pins a net reaches, a few levels of logic ahead
proc flops_ahead {net depth} {
  set found {}
  set frontier [list $net]
  for {set level 0} {$level <= $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_scan_flop $master]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found [$inst getName]
          }
        } elseif {![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# Synchronizer stages.  A first stage has an asynchronous input or a flop of another domain
# within two levels of logic behind its D pin, and its output feeds one cell only, on the way
# to its second stage, the one flop of its own domain within two levels ahead.  Crossing
# data that is held stable (the ring's address and data) fans out, so it is not taken.
set first_stage {}
set second_stage {}
foreach name [lsort [dict keys $flops]] {
  set inst [dict get $flops $name inst]
  set crossing 0
  foreach source [cone_sources [[$inst findITerm D] getNet] 2] {
    lassign $source kind object
    if {($kind eq "port" && [lsearch -exact $async_inputs $object] >= 0)
        || ($kind eq "flop" && [dict exists $flops $object]
            && [dict get $flops $object domain] ne [dict get $flops $name domain])} {
      set crossing 1
    }
  }
  if {!$crossing} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      incr loads
    }
  }
  set ahead {}
  foreach candidate [flops_ahead $output 2] {
    if {[dict get $flops $candidate domain] eq [dict get $flops $name domain] && $candidate ne $name} {
      lappend ahead $candidate
    }
  }
  if {$loads == 1 && [llength $ahead] == 1} {
    dict set first_stage $name 1
    dict set second_stage $name [lindex $ahead 0]
  }
}
utl::info FLW 911 "Scan: [dict size $flops] flops in [dict size $groups] clock groups,\
 [dict size $first_stage] synchronizer first stages."

# Merge the smallest groups of one domain and edge until the chains fit the ports
proc chains_needed {groups limit} {
  set total 0
  dict for {key members} $groups {
    incr total [expr {([llength $members] + $limit - 1) / $limit}]
  }
  return $total
}
while {[chains_needed $groups $chain_limit] > $chain_count} {
  set best {}
  dict for {key_a members_a} $groups {
    dict for {key_b members_b} $groups {
      if {$key_a eq $key_b || [lindex $key_a 0] ne [lindex $key_b 0]
          || [lindex $key_a 2] ne [lindex $key_b 2]} {
        continue
      }
      set size [expr {[llength $members_a] + [llength $members_b]}]
      if {$best eq "" || $size < [lindex $best 0]} {
        set best [list $size $key_a $key_b]
      }
    }
  }
  if {$best eq ""} {
    error "scan: $chain_count chains of $chain_limit flops cannot hold the clock groups"
  }
  lassign $best size key_a key_b
  set merged [list [lindex $key_a 0] "[lindex $key_a 1]+[lindex $key_b 1]" [lindex $key_a 2]]
  set members [concat [dict get $groups $key_a] [dict get $groups $key_b]]
  set groups [dict remove $groups $key_a $key_b]
  dict set groups $merged $members
}

# chains per group: the least that fits, then the spare ones to the longest chains
set allotted {}
dict for {key members} $groups {
  dict set allotted $key [expr {([llength $members] + $chain_limit - 1) / $chain_limit}]
}
while {[tcl::mathop::+ {*}[dict values $allotted]] < $chain_count} {
  set longest {}
  dict for {key count} $allotted {
    set length [expr {double([llength [dict get $groups $key]]) / $count}]
    if {$longest eq "" || $length > [lindex $longest 0]} {
      set longest [list $length $key]
    }
  }
  if {[lindex $longest 0] <= 1} {
    break
  }
  dict incr allotted [lindex $longest 1]
}

# Order a set of units in a U: north through the west half, south through the east half,
# each half in serpentine bands.
proc serpentine {units positions north} {
  if {[llength $units] == 0} {
    return {}
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [dict get $positions $unit] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max(1080.0, 2.0 * sqrt($width * $height / [llength $units]))}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach unit $units {
    lassign [dict get $positions $unit] x y
    set row [expr {int(($y - $y0) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$north ? $row : -$row}] $along $unit]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set chains {}
dict for {key members} $groups {
  # synchronizer pairs travel as one unit; a flop joins one pair at most
  set glued {}
  set leading {}
  foreach name [lsort $members] {
    if {![dict exists $second_stage $name] || [dict exists $glued $name]} {
      continue
    }
    set second [dict get $second_stage $name]
    if {[lsearch -exact $members $second] >= 0 && ![dict exists $glued $second]
        && ![dict exists $leading $second]} {
      dict set glued $second $name
      dict set leading $name $second
    }
  }
  set units {}
  set positions {}
  foreach name $members {
    if {[dict exists $glued $name]} {
      continue
    }
    set unit [list $name]
    if {[dict exists $leading $name]} {
      lappend unit [dict get $leading $name]
    }
    lappend units $unit
    dict set positions $unit [dict get $flops [lindex $unit end] xy]
  }

  # vertical stripes of equal flop count, one a chain
  set by_x {}
  foreach unit $units {
    lappend by_x [list [lindex [dict get $positions $unit] 0] $unit]
  }
  set count [dict get $allotted $key]
  set size [llength $members]
  set stripes [lrepeat $count {}]
  set taken 0
  foreach item [lsort -index 0 -real $by_x] {
    set unit [lindex $item 1]
    set index [expr {min($count - 1, $taken * $count / $size)}]
    set stripe [lindex $stripes $index]
    lappend stripe $unit
    lset stripes $index $stripe
    incr taken [llength $unit]
  }
  foreach stripe $stripes {
    if {[llength $stripe] == 0} {
      continue
    }
    set xs {}
    foreach member $stripe {
      lappend xs [lindex [dict get $positions $member] 0]
    }
    set middle [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach member $stripe {
      if {[lindex [dict get $positions $member] 0] < $middle} {
        lappend west $member
      } else {
        lappend east $member
      }
    }
    set chain {}
    foreach member [concat [serpentine $west $positions 1] [serpentine $east $positions 0]] {
      lappend chain {*}$member
    }
    # a first stage whose second stage sits in another group must not end the chain
    if {[dict exists $first_stage [lindex $chain end]] && [llength $chain] > 1} {
      set chain [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
    }
    lappend chains [list $key $chain]
  }
}
if {[llength $chains] > $chain_count} {
  error "scan: [llength $chains] chains for $chain_count ports"
}

# chains to port pairs, both in order of x
proc pin_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend ports [list [pin_x "scan_in\[$index\]"] $index]
}
set ports [lsort -index 0 -real $ports]
set starts {}
foreach entry $chains {
  lassign $entry key chain
  lappend starts [list [lindex [dict get $flops [lindex $chain 0] xy] 0] $entry]
}
set starts [lsort -index 0 -real $starts]

# Unused scan ports of a design with fewer chains keep their ties.
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        set tie [[lindex [$input getITerms] 0] getInst]
        if {[single_input [$tie getMaster]] eq "" && [llength [$tie getITerms]] <= 3} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
    }
  }
}

set db [ord::get_db]
set report [open $::env(SCAN_REPORT) w]
puts $report "chain\tposition\tinstance\tdomain\tgate\tedge\tx_um\ty_um"
set units [[$block getTech] getLefUnits]
set index 0
foreach entry $starts {
  lassign [lindex $entry 1] key chain
  set port_index [lindex [lindex $ports $index] 1]
  incr index
  set scan_in [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$port_index\]"] getNet]

  set previous $scan_in
  set position 0
  foreach name $chain {
    set inst [dict get $flops $name inst]
    [$inst findITerm SI] connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${name}_scan_q"]
      [$inst findITerm QN] connect $output
    }
    set previous $output
    lassign [dict get $flops $name xy] x y
    puts $report [format "%d\t%d\t%s\t%s\t%s\t%s\t%.3f\t%.3f" $port_index [incr position] $name \
      [lindex $key 0] [lindex $key 1] [lindex $key 2] [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }

  # output stage keeps the chain non-inverting
  remove_driver $scan_out
  set last [dict get $flops [lindex $chain end] inst]
  regexp {(_ASAP7_75t_[A-Z]+)$} [[$last getMaster] getName] -> suffix
  set cell [expr {[llength $chain] % 2 ? "INVx2$suffix" : "BUFx2$suffix"}]
  set driver [odb::dbInst_create $block [$db findMaster $cell] "scan_out_driver_$port_index"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $scan_out
  lassign [dict get $flops [lindex $chain end] xy] x y
  $driver setLocation [expr {int($x)}] [expr {int($y)}]
  $driver setPlacementStatus PLACED
  utl::info FLW 912 "Scan chain $port_index: [llength $chain] flops, [lindex $key 0] [lindex $key 2],\
 gate [expr {[lindex $key 1] eq "" ? "none" : [lindex $key 1]}]."
}
close $report
global_connect
