# Functional ECO hook: the released layout takes on the patched RTL's target netlist
# Sourced by eco/flush/flush_eco.tcl inside the layout session. Reads FLUSH_LINKS, FLUSH_NEW_FLOPS
# FLUSH_TARGET and FLUSH_SETUP_MARGIN (ps); leaves the changed nets globally routed.

set eco_block [ord::get_db_block]

# Clock and scan enable of each new register come from a released register of the same module
# behind the same gate, so that the new register hangs on an existing leaf of the tree, which
# the netlist change may not alter.
set eco_reference [dict create]
set eco_channel [open $::env(FLUSH_LINKS)]
while {[gets $eco_channel eco_line] >= 0} {
  lassign [split $eco_line "\t"] eco_kind eco_name eco_pin eco_driver_kind eco_driver
  if {[string match SDF* $eco_kind] && $eco_pin eq "CLK"} {
    set eco_key "[lindex [split $eco_name .] 0] $eco_driver"
    if {![dict exists $eco_reference $eco_key]} {
      dict set eco_reference $eco_key $eco_name
    }
  }
}
close $eco_channel

set eco_channel [open $::env(FLUSH_NEW_FLOPS)]
while {[gets $eco_channel eco_line] >= 0} {
  lassign [split $eco_line "\t"] eco_name eco_port eco_previous eco_gate
  set eco_key "[lindex [split $eco_name .] 0] $eco_gate"
  if {![dict exists $eco_reference $eco_key]} {
    error "functional ECO: no released register of $eco_key to clock $eco_name from"
  }
  set eco_ref [$eco_block findInst [dict get $eco_reference $eco_key]]
  set eco_flop [odb::dbInst_create $eco_block [$eco_ref getMaster] $eco_name]
  foreach eco_pin {CLK SE} {
    [$eco_flop findITerm $eco_pin] connect [[$eco_ref findITerm $eco_pin] getNet]
  }
  lassign [$eco_ref getLocation] eco_x eco_y
  $eco_flop setLocation $eco_x $eco_y
  $eco_flop setPlacementStatus PLACED
  utl::info FLW 981 "New register $eco_name clocked beside [$eco_ref getName]."
}
close $eco_channel

# The netlist change itself: registers, macros and ports take the target's signals, the cells
# that still serve stay, and new cells are placed, and repaired where the edit cost setup slack,
# on the router's extraction
update_layout -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(FLUSH_SETUP_MARGIN) $::env(FLUSH_TARGET)
