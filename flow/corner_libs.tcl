# Liberty of one corner for the project's timing scripts

# A SEQ_DIR holds copies of the sequential views of the same names, read in their place.
proc read_corner_libs {corner {seq_dir ""}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT SLVT RVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
      if {$seq_dir ne "" && [string match *_SEQ_* [file tail $file]]} {
        set file $seq_dir/[file tail $file]
      }
      read_liberty $file
    }
  }
  # The SRAM views are typical only.
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
}
