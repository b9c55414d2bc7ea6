# Liberty of one corner for the project's timing scripts

proc read_corner_libs {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT SLVT RVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
      read_liberty $file
    }
  }
  # The SRAM views are typical only.
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
}
