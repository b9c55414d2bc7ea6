# Hand-off views of the final layout at one corner
# Each corner runs in a session of its own: with several corners loaded, the fast view takes the
# slow corner's clock-to-output and would hide hold misses at the level above.

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {L SL R} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# layout and parasitics
read_def $::env(VIEW_DEF)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# constraints after the tree, without the ports' driving cells
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# views
write_timing_model $out/txs_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/txs.lef
  write_verilog $out/txs.v
  write_spef $out/txs.spef
}
