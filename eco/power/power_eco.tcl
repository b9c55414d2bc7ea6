# Power and area recovery on release 1.2's routed layout, in three steps (POWER_STEP), and release
# 1.4's clock repair on release 1.3's, in two more
#
# pads: the flow padded hold against its own clock estimate, with a margin, in short buffers. On
# the extracted clock many endpoints need less, and the kit's hold cells give more delay per cell,
# so we take the pads out, give setup slack to spare to power and area, and pad again with those.
# closure: on OpenROAD's extraction of the first step's routed layout, the design rules, the few
# paths that the new cells' wires made late, and the hold that they left short, are mended.
# touch: the same repairs once more on OpenROAD's extraction of the closure's routed layout, for
# what the closure's estimates missed.
# respace: release 1.4 takes off the wires of the nets that a routing drew inside the spacing
# rule of a clock net (POWER_REROUTE_NETS) and routes them again, with no cell changed.
# clock_touch: the touch step's repairs on OpenROAD's extraction of the respaced layout, which
# release 1.4 respaces once more.
# The netlist's logic, the registers, the clock tree and every untouched cell stay.

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(POWER_STEP)
load_design ${step}_in.odb ${step}_in.sdc
set block [ord::get_db_block]
set corners $::env(CORNERS)
set report $::env(REPORTS_DIR)/${step}_eco.rpt
set slack_report $::env(REPORTS_DIR)/${step}_slack.rpt
set hold_margin [expr {$::env(POWER_HOLD_MARGIN) * 1.0}]
set setup_margin [expr {$::env(POWER_SETUP_MARGIN) * 1.0}]
set recover_margin [expr {$::env(POWER_RECOVER_MARGIN) * 1.0}]
set_propagated_clock [all_clocks]
file delete $slack_report

# OpenROAD's extraction of the start layout's DEF, as sign-off extracts it, for both corners
foreach corner $corners {
  log_cmd read_spef -corner $corner $::env(POWER_SPEF)
}

# The start database's constraints hold the port budgets as the flow computed them from the mean
# clock arrival. Sign-off takes them again from the extracted layout, and the pads step's smaller
# clock leaves move that arrival, so the closure step reads the constraints again.
if {$step ne "pads"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Worst setup and hold of each corner in the present mode
set summary {}
proc note_slack {mode moment} {
  global corners summary slack_report
  set channel [open $slack_report a]
  foreach corner $corners {
    foreach check {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set name "$mode $corner [expr {$check eq "max" ? "setup" : "hold"}]"
      dict set summary $name $moment $worst
      puts $channel "$moment: $name [format %.1f $worst]"
    }
  }
  close $channel
}

# New cells take the name of the step that made them, for the cell census.
set named [dict create]
set prefix [expr {$step eq "clock_touch" ? "clock" : "power"}]
# Numbers go on from the highest that a step before has given.
proc name_new_cells {prefix} {
  global block before named
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}(\\d+)\$" [$inst getName] -> number] && $number > $count} {
      set count $number
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![dict exists $named $name]} {
      set new $prefix[incr count]
      if {![$inst rename $new]} {
        error "power ECO: $name can't be named $new"
      }
      dict set named $new $name
    }
  }
}

# Slew and load limits. The cells over them are the pads step's hold cells, most of them driving
# the long nets to the SRAM inputs; they pad hold and have setup slack to spare, so they take RVT
# cells: in trial e21 this repair made 387 of them SLVT buffers, which gave up their delay and left
# 173 hold buffers to be added after it. A share of each limit is kept in hand (POWER_LIMIT_MARGIN,
# in percent), since the router draws these long nets anew beside the new cells: in trial e22, 16
# nets that this repair had passed on estimates came out over the slew limit at SS once routed,
# the worst 18% over it, and after the touch step 4 others that it had not changed.
proc repair_limits {} {
  set fast_cells [get_lib_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_SL}]
  set_dont_use $fast_cells
  repair_design -slew_margin $::env(POWER_LIMIT_MARGIN) -cap_margin $::env(POWER_LIMIT_MARGIN)
  unset_dont_use $fast_cells
  cell_choice
  name_new_cells ${::prefix}_drv
}

# Constraints of a mode; the shift constraints come from sign-off's second mode.
proc use_mode {mode} {
  set ::clock_tree_built 1
  if {$mode eq "shift"} {
    set_mode shift
    source $::env(POWER_SHIFT_SDC)
  }
  set_propagated_clock [all_clocks]
}

note_slack func before

# The repairs move released cells to make room, taps among them: the first release run of this
# ECO left 5,068 cells further than 30 um from a tap. The taps go back to their released places
# before the new and changed cells are legalized.
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend taps [list $inst [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}

# Cells as released, fill apart
set fill_masters {}
foreach pattern $::env(FILL_CELLS) {
  foreach master [[ord::get_db] findMaster $pattern] {
    lappend fill_masters [$master getName]
  }
}
set before [dict create]
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters || [string match DECAP* $master]} {
    lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set before [$inst getName] [list $master [$inst getLocation]]
  }
}
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Cell choice
# The flow bars RVT, the kit's narrow cells and its hold cells. Recovery may use RVT wherever
# setup has slack, and hold padding uses only the hold cells in RVT (HB1xp67 to HB4xp67), which
# give two to three times a buffer's delay for the same area.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
proc cell_choice {} {
  set_dont_use $::env(DONT_USE_CELLS)
  foreach cell [get_lib_cells */*_ASAP7_75t_R] {
    set name [get_name $cell]
    if {![string match *xp* $name] && ![string match *x1p* $name] && ![string match ICG* $name]} {
      unset_dont_use $cell
    }
  }
}
cell_choice

# Every cell that drives a clock keeps its cell through the repairs, so that the tree stays as
# released. In functional mode scan_clk stops at the root muxes, so the buffers of the clock
# ports are held by name as well. The other port buffers are held too: the hold repair would
# otherwise make hold cells of them, which slows the port paths and the edges at the outputs
# (review finding P2).
set clock_cells {}
set clock_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  }
}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[llength [get_property $pin clocks]]} {
    lappend clock_pins $pin
  }
}
foreach port [get_ports {core_clk ring_clk scan_clk}] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    lappend clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  }
}
foreach pin $clock_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend clock_cells $inst
  }
}
utl::info FLW 995 "[llength $clock_cells] clock and port cells held through the repairs."

if {$step eq "pads"} {
# Hold pads out
# Every buffer of the flow's hold repair and of release 1.0's timing ECO goes. remove_buffers
# with no instance would strip every buffer of the design, so the list is checked first.
set pads {}
foreach inst [$block getInsts] {
  if {[regexp {^(hold|eco_func_hold|eco_shift_hold)\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
if {[llength $pads] < 1000} {
  error "power ECO: only [llength $pads] hold pads found"
}
set pad_nets {}
foreach name $pads {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pad_nets [$net getName]
    }
  }
}
set pad_nets [lsort -unique $pad_nets]
remove_buffers [get_cells $pads]
# A pad next to a held port buffer can stay.
set pad_count [llength [lmap name $pads {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
note_slack func "pads out"

# Setup slack to spare goes to power and area
# The repair takes itself back whole when it ends under its margin, which it can overshoot by
# 1 to 3 ps. It then runs again with 3 ps more, up to three times.
set area [rsz::design_area]
for {set try 0} {$try < 4} {incr try} {
  set margin [expr {$recover_margin + 3 * $try}]
  repair_timing -recover_power 100 -setup_margin $margin -skip_cell_moves -skip_placing_again
  if {[rsz::design_area] != $area} {
    break
  }
}
if {[rsz::design_area] != $area} {
  utl::info FLW 993 "Recovery kept at a setup margin of $margin ps, area [format %.1f [expr {$area * 1e12}]] to [format %.1f [expr {[rsz::design_area] * 1e12}]] um2."
} else {
  utl::warn FLW 996 "Recovery taken back at every setup margin up to $margin ps."
}
note_slack func recovered

# Flops of drive x2 to x4 go to x1 wherever their output keeps the setup margin. The repair
# above changes their threshold voltage but never their drive.
set flops_down 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDFHx[234](_ASAP7_75t_\w+)$} $master -> flavor]} {
    continue
  }
  set name [$inst getName]
  set output [get_pins $name/QN]
  set cell [get_cells $name]
  replace_cell $cell [get_lib_cells */SDFHx1$flavor]
  if {[get_property $output slack_max] * 1.0 < $recover_margin} {
    replace_cell $cell [get_lib_cells */$master]
  } else {
    incr flops_down
  }
}
utl::info FLW 994 "$flops_down flops sized down to x1."
note_slack func "flops down"

# SLVT back to LVT
# Where the run sets POWER_VT_MARGIN (ps), an SLVT cell goes back to LVT wherever its outputs keep
# that much setup slack. The router's repair before detailed routing sizes every cell together,
# paths that met among them: in the 1 GHz grade's trial g02, 4,523 of 5,729 SLVT cells sat on paths
# with 50 ps or more to spare.
set vt_back 0
set vt_moment {}
if {[info exists ::env(POWER_VT_MARGIN)] && $::env(POWER_VT_MARGIN) ne ""} {
  set vt_margin $::env(POWER_VT_MARGIN)
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {^(\w+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} {
      continue
    }
    set lvt [get_lib_cells -quiet */${base}_ASAP7_75t_L]
    if {![llength $lvt]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    replace_cell $cell $lvt
    set worst ""
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq "" || $worst * 1.0 < $vt_margin} {
      replace_cell $cell [get_lib_cells */${base}_ASAP7_75t_SL]
    } else {
      incr vt_back
    }
  }
  utl::info FLW 988 "$vt_back SLVT cells back to LVT at a setup margin of $vt_margin ps."
  note_slack func "SLVT given back"
  set vt_moment [list "SLVT given back"]
}

# Clock leaves a size smaller
# The tree builder's last buffers of core_clk drive only registers, with slew to spare. A size
# smaller they draw about a twelfth less of the tree's power, while the flops' clock pins draw a
# little more. Every leaf slows alike by a few ps; the builder's upper levels, the trunk, the
# SRAM drivers, the gates and their clones and the ring_clk tree stay as released, since sizing
# the upper levels down as well spread the tree by 23 ps (review finding P3). The port budgets
# follow the mean clock arrival, so setup is mended at once.
set smaller {BUFx24 BUFx16f BUFx16f BUFx12f BUFx12f BUFx10 BUFx12 BUFx10 BUFx10 BUFx8 BUFx8 BUFx6f}
# Where the run sets POWER_LEAF_STEPS, the leaves go that many sizes smaller.
set leaf_steps 1
if {[info exists ::env(POWER_LEAF_STEPS)] && $::env(POWER_LEAF_STEPS) ne ""} {
  set leaf_steps $::env(POWER_LEAF_STEPS)
}
set leaves 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_leaf_* [$inst getName]] || ![regexp {^(BUFx\w+?)(_ASAP7_75t_\w+)$} $master -> size flavor]
      || ![dict exists $smaller $size]
      || "core_clk" ni [lmap clock [get_property [get_pins [$inst getName]/Y] clocks] {get_name $clock}]} {
    continue
  }
  set target $size
  for {set size_step 0} {$size_step < $leaf_steps && [dict exists $smaller $target]} {incr size_step} {
    set target [dict get $smaller $target]
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] [get_lib_cells */$target$flavor]
  $inst setDoNotTouch $held
  incr leaves
}
utl::info FLW 992 "$leaves clock leaf buffers $leaf_steps size(s) smaller."
note_slack func "leaves changed"
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -few_cells
name_new_cells power_setup
note_slack func "setup mended"

# Hold again, in hold cells only, in both modes
set_dont_use [get_lib_cells */BUF*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
name_new_cells power_hold
note_slack func "hold padded"
use_mode shift
note_slack shift before
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
name_new_cells power_hold
note_slack shift "hold padded"
set moments [concat {before "pads out" recovered "flops down"} $vt_moment {"leaves changed" "setup mended" "hold padded"}]

} elseif {$step eq "respace"} {
set pad_count 0
set pad_nets {}
set moments {before}

} else {
# closure: slew and load limits first, since a hold cell of the pads step can drive more than its
# own limits allow (the first release run found 524 pins over the 320 ps slew limit at SS), then
# setup where the new cells' wires cost it, then hold where they left it short, in both modes.
# touch: the closure judges the nets that it draws anew on estimates, and once they are routed a
# few SRAM data inputs came out under the hold margin (trial e21: 1.4 ps at FF) and a few hold
# cells over the slew limit. On OpenROAD's extraction of the closure's layout, where only the
# nets that this step changes are estimated, the same repairs run once more, setup to a margin of
# its own (POWER_SETUP_MARGIN).
set hold_prefix [dict get {closure power_fix_hold touch power_touch_hold clock_touch clock_hold} $step]
set pad_count 0
set pad_nets {}
repair_limits
note_slack func "limits mended"
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -few_cells
name_new_cells ${prefix}_setup
note_slack func "setup mended"
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
name_new_cells $hold_prefix
note_slack func "hold mended"
use_mode shift
note_slack shift before
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
name_new_cells $hold_prefix
note_slack shift "hold mended"
set moments {before "limits mended" "setup mended" "hold mended"}
}

foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

# Legalize only the new, resized and moved cells, around the taps in their released places
foreach tap $taps {
  lassign $tap inst location orient status
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus FIRM
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach tap $taps {
  lassign $tap inst location orient status
  $inst setPlacementStatus $status
}

# Nets at a new, moved or resized cell are routed afresh. A swap to another threshold voltage
# keeps the cell's footprint and pins, so its wires stay.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}
set added {}
set removed {}
set resized {}
set swapped {}
set moved {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
dict for {name cell} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  lassign $cell master location
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    lappend resized $name
    if {[footprint $now] eq [footprint $master]} {
      lappend swapped $name
    }
  }
  if {[$inst getLocation] ne $location} {
    lappend moved $name
  }
}
set touched [dict create]
set swap_set [dict create]
foreach name $swapped {
  dict set swap_set $name 1
}
set rebuilt [lsort -unique [concat $moved [lmap name $resized {expr {[dict exists $swap_set $name] ? [continue] : $name}}]]]
foreach inst [concat $added [lmap name $rebuilt {$block findInst $name}]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A net that lost a pad has pins that its wire never reached. The respace step reroutes the nets
# that it is given.
if {$step eq "respace"} {
  set channel [open $::env(POWER_REROUTE_NETS)]
  set pad_nets [split [string trim [read $channel]] \n]
  close $channel
  foreach name $pad_nets {
    if {[$block findNet $name] eq "NULL"} {
      error "power ECO: $::env(POWER_REROUTE_NETS) names $name, which the layout does not have"
    }
  }
  utl::info FLW 989 "[llength $pad_nets] nets inside a clock net's spacing rule routed again."
}
foreach name $pad_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 991 "[llength $added] cells added, [llength $removed] removed, [llength $resized] resized ([llength $swapped] threshold swaps), [dict size $touched] nets routed again."

# Released fill goes back wherever no new, resized or moved cell now stands; rows are indexed by
# their y.
set taken [dict create]
foreach inst [concat $added [lmap name [lsort -unique [concat $resized $moved]] {$block findInst $name}]] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_removed {}
foreach cell $fill {
  lassign $cell name master x y orient
  set width [[[ord::get_db] findMaster $master] getWidth]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ${step}_fill_ $::env(FILL_CELLS)
global_connect
check_placement

set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
orfs_write_db $::env(RESULTS_DIR)/${step}_placed.odb

# The router redraws untouched nets beside the ones that it routes, clock nets among them: in
# trial e17 it moved the SRAM clock nets and left ten SRAM data inputs 4.3 ps short of hold at FF
# (review finding P4). Every clock net that kept its wire, and every net of a hold cell that kept
# its wire, is held through the detailed route as a special net, drawn in special wires of the
# same shapes, with its own wire set aside; afterwards the special wires go and the wire comes
# back as it was. The hold cells' nets are held because most of them run long to the SRAM inputs
# near their slew limit.
# The router keeps the layer's own spacing to a special net, not a non-default rule's, so release
# 1.3's routing drew wires inside the rules' spacing. The respace step leaves every net with a
# rule an ordinary net with its rule and its wire, and the router then keeps the rule's spacing to
# it (trial q2). Routing new cells' nets beside such nets, it may instead redraw one and write it
# as taper, which drops the rule (trial t1, review finding K1), so the touch step holds them and
# a second respace step mends what its route drew inside their spacing.
set hold_ruled [expr {$step ne "respace"}]
# Nets whose rule the run names in POWER_HOLD_RULES are held in every step, the respace steps
# included. For clk_sram the layers' own spacing for a wire as wide as its is the rule's (72 nm on
# M4 to M7), so the router keeps that spacing to a held net too. Left ordinary in the 1 GHz grade's
# trials g04 and g05, an SRAM clock net was drawn again with a notch in its M7 wire. The trunk's
# wires are written at the layers' width, so it cannot be held where neighbours are routed again
# (trial g06: eight wires at 32 nm from it). Its nets carry a rule but are signal nets, so the
# steps that hold the ruled nets hold them only where the run asks (POWER_HOLD_RULED_SIGNALS): in
# trial g03 the clock touch step's route moved a west trunk wire, and the respace step after it
# drew the whole west trunk again on M2 to M5, 25 ps later at the west gates.
set hold_rules [expr {[info exists ::env(POWER_HOLD_RULES)] ? $::env(POWER_HOLD_RULES) : ""}]
set hold_ruled_signals [expr {$hold_ruled && [info exists ::env(POWER_HOLD_RULED_SIGNALS)]
  && $::env(POWER_HOLD_RULED_SIGNALS) eq "1"}]
proc hold_cell_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match HB* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  set rule [$net getNonDefaultRule]
  set named_rule [expr {$rule ne "NULL" && ([$rule getName] in $hold_rules || $hold_ruled_signals)}]
  if {[$net isSpecial] || $wire eq "NULL" || ([$net getSigType] ne "CLOCK" && ![hold_cell_net $net] && !$named_rule)
      || (!$hold_ruled && $rule ne "NULL" && !$named_rule)} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  set special_iterms {}
  foreach iterm [$net getITerms] {
    if {![$iterm isSpecial]} {
      $iterm setSpecial
      lappend special_iterms $iterm
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire $special_iterms]
}
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled
  }
}
utl::info FLW 990 "[llength $held] clock and hold cell nets held through the detailed route."
set drc_report $::env(REPORTS_DIR)/${step}_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# A route that does not close is tried once more with the wires taken off of the nets that its
# violations name and of the nets without a rule that pass within 2 um of a violation. The 1 GHz
# grade's touch step left a short on M2 at a ring node flop (trial g02), and its respace step a
# notch on an SRAM clock net's M7 wire that routing the net alone again did not mend (trial g04).
proc route_violations {report} {
  set names {}
  set boxes {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names [string map {\\ ""} $name]
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $channel
  return [list [lsort -unique $names] $boxes]
}
lassign [route_violations $drc_report] left boxes
if {[llength $left] || [llength $boxes]} {
  set units [$block getDefUnits]
  set reach [expr {2 * $units}]
  set cleared 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set take [expr {[$net getName] in $left}]
    if {!$take && [$net getNonDefaultRule] eq "NULL"} {
      set box [$wire getBBox]
      foreach violation $boxes {
        lassign [lmap value $violation {expr {round($value * $units)}}] x0 y0 x1 y1
        if {[$box xMin] <= $x1 + $reach && [$box xMax] >= $x0 - $reach
            && [$box yMin] <= $y1 + $reach && [$box yMax] >= $y0 - $reach} {
          set take 1
          break
        }
      }
    }
    if {$take} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::warn FLW 987 "The route left [llength $boxes] violations; $cleared nets at them are routed again."
  detailed_route -output_drc $drc_report -verbose 1
  lassign [route_violations $drc_report] left boxes
  if {[llength $boxes]} {
    error "power ECO: the route left [llength $boxes] violations, on the nets [lrange $left 0 9]"
  }
}
foreach item $held {
  lassign $item net wire swire special_iterms
  if {[$net getWire] ne "NULL"} {
    error "power ECO: the router drew a wire of the held net [$net getName]"
  }
  odb::dbSWire_destroy $swire
  $net clearSpecial
  foreach iterm $special_iterms {
    $iterm clearSpecial
  }
  $wire attach $net
}
source $::env(POST_DETAIL_ROUTE_TCL)

# Summary
set kinds [dict create]
foreach inst $added {
  dict incr kinds [[$inst getMaster] getName]
}
set channel [open $report w]
puts $channel "hold pads taken out: $pad_count"
puts $channel "cells added: [llength $added]"
dict for {kind number} $kinds {
  puts $channel "  $kind $number"
}
foreach {title names} [list "cells removed" $removed "cells resized" $resized "cells moved" $moved \
    "fill and decap cells removed under new cells" $fill_removed] {
  puts $channel "$title: [llength $names]"
  foreach name [lsort $names] {
    puts $channel "  $name"
  }
}
puts $channel "threshold swaps among the resized cells: [llength $swapped]"
if {$step eq "pads" && [llength $vt_moment]} {
  puts $channel "SLVT cells back to LVT: $vt_back"
}
puts $channel "nets without wires before detailed routing: $rerouted"
puts $channel "clock and hold cell nets held through the detailed route: [llength $held]"
if {!$hold_ruled} {
  puts $channel "nets with a spacing rule routed as ordinary nets: $ruled"
}
set columns [concat [list "mode corner check"] $moments]
set layout "%-24s[string repeat " %12s" [llength $moments]]"
puts $channel [format $layout {*}$columns]
dict for {key values} $summary {
  set row [list $key]
  foreach moment $moments {
    lappend row [expr {[dict exists $values $moment] ? [format %.1f [dict get $values $moment]] : "-"}]
  }
  puts $channel [format $layout {*}$row]
}
close $channel
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
