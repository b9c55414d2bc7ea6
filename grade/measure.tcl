# Setup endpoints of a routed layout under a goal margin, on sign-off's parasitics and libraries

set corner $::env(MEASURE_CORNER)
set mode $::env(MEASURE_MODE)
set out $::env(MEASURE_OUT)
set margin [expr {[info exists ::env(MEASURE_MARGIN)] ? $::env(MEASURE_MARGIN) : 10}]
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries
# The sequential views come from MEASURE_LIBS, copies without the clock gates' when condition on
# CLK to GCLK, as sign-off reads them, so that the gated clocks time as they do there.
source $root/flow/corner_libs.tcl
read_corner_libs $corner $::env(MEASURE_LIBS)

# layout
# The router's own databases are of a newer schema than OpenROAD reads, so a DEF is read with
# the platform's LEFs.
set layout $::env(MEASURE_DB)
if {[file extension $layout] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics and constraints
# The SPEF is read again after the constraints, because the port budgets ask for clock arrivals
# and the timer then keeps the reduced wire models of that first pass.
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
cd $root
source constraints/txs_$mode.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(MEASURE_SPEF)

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc micron {value} {
  global dbu
  format %.2f [expr {double($value) / $dbu}]
}

# centre of an instance or port, in um
proc place_of {pin} {
  global block
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock pin of the register or macro that drives a path's first pin
proc launch_clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return NULL
  }
  set instance [$pin instance]
  regsub {\[[0-9]+\]$} [lindex [split [get_full_name $pin] /] end] {} port
  foreach arcs [[[$instance cell] liberty_cell] timing_arc_sets] {
    if {[$arcs role] eq "Reg Clk to Q" && [[$arcs to] bus_name] eq $port} {
      return [sta::find_pin [get_full_name $instance]/[[$arcs from] bus_name]]
    }
  }
  return NULL
}

# late rising clock arrival at the launching register's clock pin
proc launch_arrival {pin} {
  if {$pin eq "NULL" || [$pin is_top_level_port] || ![sta::is_clock $pin]} {
    return -
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return -
  }
  ps [$path arrival]
}

proc check_of {end} {
  if {[$end is_path_delay]} {
    return max_delay
  } elseif {[$end is_output_delay]} {
    return output
  } elseif {[$end is_gated_clock]} {
    return gating
  }
  return [$end check_role]
}

# Endpoints are counted once each, however many path groups check them.
proc endpoints_under {check limit} {
  set pins {}
  foreach end [find_timing_paths -path_delay $check -slack_max [sta::time_sta_ui $limit] -group_path_count 10000000 \
    -endpoint_path_count 1] {
    if {[$end slack] < $limit} {
      dict set pins [get_full_name [$end pin]] 1
    }
  }
  dict size $pins
}

# worst slack and misses of both checks
set period [expr {[info exists ::env(TXS_CORE_PERIOD)] ? $::env(TXS_CORE_PERIOD) : 1111}]
set summary [open $out.summary.tsv.part w]
puts $summary [join {mode corner period_ps check worst_ps missed under_margin margin_ps worst_endpoint
  worst_startpoint} \t]
# A search frees the paths of the one before, so the worst path's figures are read at once.
foreach check {max min} name {setup hold} {
  set worst ""
  foreach end [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [lindex $worst 0]} {
      set worst [list [$end slack] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
    }
  }
  lassign $worst slack endpoint startpoint
  set missed [endpoints_under $check 0]
  set under [endpoints_under $check [expr {$margin * 1e-12}]]
  puts $summary [join [list $mode $corner $period $name [ps $slack] $missed $under $margin $endpoint $startpoint] \t]
}
close $summary

# setup endpoints under the margin, the worst path to each
# An endpoint checked in two path groups (a crossing bound and its own clock) keeps its worst.
set worst_end {}
foreach end [find_timing_paths -path_delay max -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]] \
  -group_path_count 10000000 -endpoint_path_count 1] {
  if {[$end slack] >= $margin * 1e-12} {
    continue
  }
  set name [get_full_name [$end pin]]
  if {![dict exists $worst_end $name] || [$end slack] < [[dict get $worst_end $name] slack]} {
    dict set worst_end $name $end
  }
}

# table of endpoints
set die [$block getDieArea]
set table [open $out.endpoints.tsv.part w]
puts $table "# die_um [micron [$die xMin]] [micron [$die yMin]] [micron [$die xMax]] [micron [$die yMax]]"
puts $table [join {endpoint startpoint check slack_ps arrival_ps required_ps goal stages launch_clock_ps
  capture_clock_ps start_x start_y end_x end_y box cells} \t]
dict for {name end} $worst_end {
  set start [get_property $end startpoint]
  set slack [$end slack]
  set goal [expr {$slack < 0 ? "fail" : "under_margin"}]
  set launch [launch_arrival [launch_clock_pin $start]]

  # stages from the launch on
  # A full adder's second output follows its first on the path, and its delay joins that stage.
  set cells {}
  set xs {}
  set ys {}
  set previous ""
  set input ""
  set last ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [$point arrival]
    if {[$pin is_top_level_port]} {
      set previous $arrival
      continue
    }
    if {[sta::pin_direction $pin] eq "input"} {
      set input $arrival
      continue
    }
    set instance [$pin instance]
    if {$instance eq $last} {
      lset cells end 2 [expr {[lindex $cells end 2] + ($arrival - $previous)}]
      set previous $arrival
      continue
    }
    lassign [place_of $pin] x y
    lappend xs $x
    lappend ys $y
    if {$input eq ""} {
      set cell_delay [expr {$launch eq "-" ? $arrival : $arrival - $launch * 1e-12}]
      set wire_delay 0.0
    } else {
      set cell_delay [expr {$arrival - $input}]
      set wire_delay [expr {$input - $previous}]
    }
    lappend cells [list [get_full_name $instance] [get_name [$instance cell]] $cell_delay $wire_delay $x $y]
    set previous $arrival
    set input ""
    set last $instance
  }
  set stages [expr {[llength $cells] - ([$start is_top_level_port] ? 0 : 1)}]
  set cells [lmap cell $cells {
    lassign $cell instance master cell_delay wire_delay x y
    join [list $instance $master [ps $cell_delay] [ps $wire_delay] $x $y] |
  }]

  # place and clocks
  lassign [place_of $start] start_x start_y
  lassign [place_of [$end pin]] end_x end_y
  lappend xs $start_x $end_x
  lappend ys $start_y $end_y
  set box [join [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] ,]

  # The capture arrival is the one the check used: early at a register, and at a port that of
  # its budget's reference pin.
  set capture [ps [$end target_clk_delay]]
  puts $table [join [list $name [get_full_name $start] [check_of $end] [ps $slack] [ps [$end data_arrival_time]] \
    [ps [$end data_required_time]] $goal $stages $launch $capture $start_x $start_y $end_x $end_y \
    $box [join $cells {;}]] \t]
}
close $table
file rename -force $out.endpoints.tsv.part $out.endpoints.tsv

# worst full path of each class
# The classes are defined once, in the class script, which gives each class's worst endpoint
# and its startpoint.
if {[info exists ::env(MEASURE_CLASSES)] && $::env(MEASURE_CLASSES) ne ""} {
  set worst [exec $::env(MEASURE_PYTHON) $::env(MEASURE_CLASSES) $out.endpoints.tsv --worst]
  set report $out.paths.rpt
  file delete $report
  foreach line [split [string trim $worst] \n] {
    lassign [split $line \t] class endpoint startpoint
    set channel [open $report a]
    puts $channel "=== $class: $startpoint to $endpoint"
    close $channel
    if {[string first / $startpoint] < 0} {
      set from [list -from [get_ports $startpoint]]
    } else {
      set from [list -through [sta::find_pin $startpoint]]
    }
    if {[string first / $endpoint] < 0} {
      set to [get_ports $endpoint]
    } else {
      set to [sta::find_pin $endpoint]
    }
    report_checks -path_delay max {*}$from -to $to -format full_clock_expanded -fields {slew cap input_pins} \
      -digits 1 >> $report
  }
}

file rename -force $out.summary.tsv.part $out.summary.tsv
