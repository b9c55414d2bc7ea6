# Logic power and cell area of an ECO trial's layout, as sign-off's power step gives them

set run $::env(TRIAL_SIGNOFF)
source [file join [file dirname [info script]] power_session.tcl]
load_power_session $run $::env(TRIAL_DB) $::env(TRIAL_SPEF)

# Activity of the ECO's hold cells
# The activity file knows only the signed-off netlist, so a hold cell that the ECO added gets the
# activity of the signal at the head of its chain, found through the ECO's other new buffers and
# inverters, release 1.4's among them. In a zero-delay simulation a buffer toggles exactly as its
# input does, so this is what a new simulation of the netlist would give.
set block [ord::get_db_block]
set hold_pattern {^(power|clock)_\w*hold[0-9]+$}

# chain_source INST gives the pin or port at the head of the chain and whether an odd number of
# new inverters stands between.
proc chain_source {inst} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(power|clock)_} [$inst getName]] || ![regexp {^(BUF|HB|INV)} $master]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
  }
  error "chain of new cells longer than 100 at [$inst getName]"
}

set hold_cells 0
set missing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $hold_pattern $name]} {
    continue
  }
  lassign [chain_source $inst] source inverted
  set key [string map {\\ {} / .} $source]
  if {![info exists ::so::activity($key)]} {
    lappend missing "$name ($key)"
    continue
  }
  lassign $::so::activity($key) density duty
  if {$inverted} {
    set duty [expr {1.0 - $duty}]
  }
  foreach pin {A Y} {
    sta::set_power_pin_activity [get_pins $name/$pin] $density $duty
  }
  incr hold_cells
}
if {[llength $missing]} {
  puts "Error: [llength $missing] new hold cells have no activity at the head of their chain, first [lindex $missing 0]"
  exit 1
}

# Power by class
proc class_of {name master} {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { return "taps, fill and decap" }
  if {[regexp {^clk|u_icg} $name]} { return "clock tree" }
  if {[string match SDF* $master]} { return "flops" }
  if {[regexp {hold[0-9]+$} $name]} { return "hold cells" }
  if {[regexp {^(rebuffer|input|output|wire|max_|split|load_slew|fanout|power_setup|power_drv|clock_setup|clock_drv)} $name]} {
    return "setup, port and design-rule buffers"
  }
  return "netlist logic"
}
set classes {"clock tree" "flops" "hold cells" "setup, port and design-rule buffers" "netlist logic"
  "taps, fill and decap"}
foreach class [concat $classes macros] {
  dict set sums $class {0 0.0 0.0 0.0 0.0 0.0}
}

set dbu [$block getDbUnitsPerMicron]
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    set class macros
  } else {
    set class [class_of [get_full_name $inst] [$master getName]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [dict get $sums $class] cells internal switching leakage total area_sum
  lassign [sta::instance_power $inst [sta::cmd_scene]] cell_internal cell_switching cell_leakage cell_total
  dict set sums $class [list [incr cells] [expr {$internal + $cell_internal}] \
    [expr {$switching + $cell_switching}] [expr {$leakage + $cell_leakage}] \
    [expr {$total + $cell_total}] [expr {$area_sum + $area}]]
}

set out $::env(TRIAL_OUT)
set channel [open $out/classes.tsv.part w]
puts $channel [join {class cells internal_mw switching_mw leakage_mw total_mw area_um2} \t]
foreach class [concat $classes macros] {
  lassign [dict get $sums $class] cells internal switching leakage total area
  set row [list $class $cells]
  foreach value [list $internal $switching $leakage $total] {
    lappend row [format %.4f [expr {$value * 1e3}]]
  }
  lappend row [format %.2f $area]
  puts $channel [join $row \t]
}
close $channel

# Figures as sign-off names them. cell_area_um2 leaves out taps, fill, decap and the macros.
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
set macro [lindex [dict get $sums macros] 4]
set cell_area 0.0
foreach class [lrange $classes 0 end-1] {
  set cell_area [expr {$cell_area + [lindex [dict get $sums $class] 5]}]
}
set channel [open $out/power.tsv.part w]
puts $channel [join {figure value} \t]
foreach {figure value} [list power_mw $total macro_power_mw $macro logic_power_mw [expr {$total - $macro}] \
    internal_power_mw $internal switching_power_mw $switching leakage_power_mw $leakage] {
  puts $channel [join [list $figure [format %.3f [expr {$value * 1e3}]]] \t]
}
puts $channel [join [list cell_area_um2 [format %.2f $cell_area]] \t]
puts $channel [join [list new_hold_cells_annotated $hold_cells] \t]
close $channel
file rename -force $out/classes.tsv.part $out/classes.tsv
file rename -force $out/power.tsv.part $out/power.tsv
