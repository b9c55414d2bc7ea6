# Links that the layout added to the synthesized netlist: scan inputs, clock pins behind gate
# clones, and the scan outputs, each traced back through buffers to the cell or port that drives it
# openroad -exit layout_links.tcl, with LINKS_DB and LINKS_OUT set

read_db $::env(LINKS_DB)
set block [ord::get_db_block]

proc single_input {master} {
  set inputs {}
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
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

# Driver of a net through buffers and inverters: {kind name pin inversions}
proc trace_driver {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] - $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none - - $inversions]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input [single_input $master]
    set name [$master getName]
    if {$input ne "" && [regexp {^(BUF|HB|INV|CKINV)} $name]} {
      if {[string match *INV* $name]} {
        incr inversions
      }
      set net [[$inst findITerm $input] getNet]
      continue
    }
    return [list inst [$inst getName] [[$driver getMTerm] getName] $inversions]
  }
  return [list none - - $inversions]
}

set out [open $::env(LINKS_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDF* $name]} {
    set pins {SI CLK}
  } elseif {[string match ICG* $name]} {
    set pins {CLK ENA SE}
  } else {
    continue
  }
  foreach pin $pins {
    puts $out [join [concat [list [lindex [split $name _] 0] [$inst getName] $pin] [trace_driver [[$inst findITerm $pin] getNet]]] "\t"]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
    puts $out [join [concat [list port [$bterm getName] -] [trace_driver [$bterm getNet]]] "\t"]
  }
}
close $out
