# Liberty read-back: two copies of the block's timing model, timed against the block's budgets

set corner $::env(READBACK_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "LIBERTY ERROR $text"
}

# the ports' driving cell, then the view
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $::env(READBACK_LIB)
read_verilog $::env(READBACK_TOP)
link_design txs_pair
read_sdc $::env(READBACK_SDC)

# every copied port has a timed path, late and early
# The worst slack of each port group goes into the log: the copy prefix, bit index and adapter
# name are dropped from the port's name.
foreach {ports option} [list $readback_inputs -from $readback_outputs -to] {
  foreach port $ports {
    regsub {^p[0-9]_} $port {} group
    regsub {\[[0-9]+\]$} $group {} group
    regsub {^in_(pcie|usb3|dp|dma)_} $group {in_*_} group
    set crossing 0
    foreach side {max min} {
      set ends [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1]
      if {![llength $ends] && $side eq "min" && $crossing} {
        puts "LIBERTY NOTE $port crosses between clocks, where the block's constraints check no hold"
        continue
      }
      if {![llength $ends]} {
        fail "no $side path $option $port"
        continue
      }
      foreach end $ends {
        set launch [get_name [get_property $end startpoint_clock]]
        set capture [get_name [$end target_clk]]
        if {$launch ne $capture} {
          set crossing 1
        }
      }
      set slack [expr {[[lindex $ends 0] slack] * 1e12}]
      if {![info exists worst($group,$side)] || $slack < $worst($group,$side)} {
        set worst($group,$side) $slack
      }
    }
  }
}
puts "LIBERTY RESULT [expr {[llength $readback_inputs] + [llength $readback_outputs]}] ports checked"
foreach key [lsort [array names worst *,max]] {
  set group [lindex [split $key ,] 0]
  puts [format "LIBERTY GROUP %-16s setup %8.1f ps  hold %8.1f ps" $group $worst($group,max) \
    [expr {[info exists worst($group,min)] ? $worst($group,min) : "nan"}]]
}

# worst slack
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    fail "no $side path at all"
    continue
  }
  set least {}
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {$least eq "" || $slack < $least} {
      set least $slack
      set pin [get_full_name [[$end path] pin]]
    }
  }
  puts "LIBERTY RESULT worst $side slack [format %.1f $least] ps at $pin"
  if {$least < 0} {
    fail "negative $side slack [format %.1f $least] ps at $pin"
    report_checks -path_delay $side -group_path_count 5 -format end
  }
}
report_checks -path_delay max -fields {slew cap input}
report_checks -path_delay min -fields {slew cap input}

puts [expr {$failures ? "LIBERTY FAIL" : "LIBERTY PASS"}]
exit [expr {$failures ? 1 : 0}]
