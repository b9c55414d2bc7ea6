# Scan swap: every plain flip-flop becomes the mux-D scan flop of the same drive
#
# ASAP7's scan flops (SDFH, SDFL) have QN only, like DFFHQN and DFFLQN, so the
# data pins carry over unchanged.  SE goes to scan_en now; SI stays open until
# the chains are stitched after the first global placement.

proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return "SDFH$drive$suffix"
  }
  if {[regexp {^DFFLQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return "SDFL$drive$suffix"
  }
  return ""
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![string match "DFF*" $master_name] && ![string match "ASYNC_DFF*" $master_name]} {
    continue
  }
  set twin_name [scan_twin $master_name]
  if {$twin_name eq ""} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }

  # record the connections, then rebuild the register under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}

utl::info FLW 901 "Scan swap: $swapped flip-flops now scan flops, [llength $refused] without a scan twin."
foreach entry [lrange $refused 0 19] {
  utl::warn FLW 902 "No scan twin for $entry."
}
if {[llength $refused] > 0} {
  error "[llength $refused] flip-flops have no scan twin; synthesis must map them to DFFHQN or DFFLQN"
}
global_connect
