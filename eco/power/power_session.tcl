# Power session as sign-off's power step loads it

# load_power_session RUN DB SPEF reads the typical Liberty, the macros' views of the sign-off run
# RUN, the layout DB and its extraction SPEF, the port loads and the workload's activity.
proc load_power_session {run db spef} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  suppress_message STA 1212
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {RVT LVT SLVT} {
      foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] {
        read_liberty $file
      }
    }
  }
  foreach file [lsort [glob $run/power/macro*.lib]] {
    read_liberty $file
  }
  read_db $db

  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /

  set_cmd_units -time ns -capacitance pF -resistance kOhm
  uplevel #0 [list source $run/power/ports.sdc]
  # The activity file keeps its values in a namespace of its own, which must exist.
  namespace eval ::so {}
  uplevel #0 [list source $run/activity/activity.tcl]
}
