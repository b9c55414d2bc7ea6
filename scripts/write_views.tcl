# Hand-off views of the ECO stage's layout at one corner
# Each corner runs in a session of its own: with several corners loaded, the fast view takes the
# slow corner's clock-to-output and would hide hold misses at the level above.

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set stem $out/txs_[string tolower $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# libraries of the corner, macros by their typical view
foreach vt {L SL R} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $::env(VIEW_DB)

# The delivered constraints of one mode, with the budgets' reference pins written out, so that they
# no longer need the sign-off's helper; the slow session's parasitics place the clock arrivals.
if {[info exists ::env(VIEW_MODE)]} {
  read_spef $stem.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  write_sdc $out/txs_$::env(VIEW_MODE).sdc
  exit
}

# parasitics
# The cut layers get the kit's via resistances (setRC.tcl, in ohms), as the sign-off's extraction
# does; the technology LEF gives none.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef

# constraints after the tree, without the ports' driving cells
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Clock arrival of the corner: the mean over the registers, and the early and late arrival at
# the register that the port budgets count from
set figures [open $stem.clocks w]
puts $figures "# clock mean early late reference"
foreach clock {core_clk ring_clk} {
  set reference [lindex [at_mean_arrival $clock] end]
  puts $figures [format "%s %.1f %.1f %.1f %s" $clock [mean_clock_arrival $clock] \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] \
    [get_full_name $reference]]
}
close $figures
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# timing model
write_timing_model -library_name txs_[string tolower $corner] -cell_name txs $stem.lib

# corner-free views, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/txs.lef
  write_verilog $out/txs_physical.v
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/txs.v
}
