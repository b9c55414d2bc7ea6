# gatesyn script: Murmanite-TXS at the slow corner
# gatesyn tools/synth.tcl OUT_DIR TOP SDC SOURCES...

lassign $argv out_dir top sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "high"}]
set_thread_count $threads

# libraries
# LVT is read first, so it sets the units and is the base; SLVT is read for the late paths.
# RVT is read only for the cells that the RTL's wrappers place and the ports' driving cell,
# and is barred below. The macros' views come last.
foreach vt {L SL R} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib]
read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeregfile_128x64.lef]
source $platform/setRC.tcl

# cells
# The platform's own bars come first. Flops are left as DFFHQN, which the layout swaps for the
# SDFH of the same size and threshold, so every flop without a scan twin is barred. Clock gates
# come only from the RTL's wrapper, never from inference.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R \
  SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers
# Registers keep their names and polarity so that the sign-off comparison with the RTL pairs
# them, and equal or constant ones stay as written.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# build
synthesize -effort $effort -stages $out_dir/stages

# results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

# placed instances
# Every leaf cell of the flat netlist is placed as it stands, tie cells included; macros are
# counted apart, as the specification's sizing does. The layout adds taps, port buffers, the
# clock tree and repair buffers on top.
set total 0
set macros 0
set flops 0
set gates 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match DFF* $master]} { incr flops }
  if {[string match ICG* $master]} { incr gates }
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set summary [open $out_dir/summary.txt w]
puts $summary "cells [expr {$total - $macros}]"
puts $summary "macros $macros"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary "slvt_share [format %.3f [expr {double($slvt) / max(1, $total - $macros)}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "worst_slack_ps [format %.1f [worst_slack -max]]"
close $summary

write_netlist $out_dir/$top.v
