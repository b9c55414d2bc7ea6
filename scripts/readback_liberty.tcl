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
foreach {ports option} [list $readback_inputs -from $readback_outputs -to] {
  foreach port $ports {
    foreach side {max min} {
      set ends [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        fail "no $side path $option $port"
      }
    }
  }
}
puts "LIBERTY RESULT [expr {[llength $readback_inputs] + [llength $readback_outputs]}] ports checked"

# worst slack
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    fail "no $side path at all"
    continue
  }
  set end [lindex $ends 0]
  set worst [expr {[$end slack] * 1e12}]
  set pin [get_full_name [[$end path] pin]]
  puts "LIBERTY RESULT worst $side slack [format %.1f $worst] ps at $pin"
  if {$worst < 0} {
    fail "negative $side slack [format %.1f $worst] ps at $pin"
    report_checks -path_delay $side -group_path_count 5 -format end
  }
}
report_checks -path_delay max -fields {slew cap input}
report_checks -path_delay min -fields {slew cap input}

puts [expr {$failures ? "LIBERTY FAIL" : "LIBERTY PASS"}]
exit [expr {$failures ? 1 : 0}]
