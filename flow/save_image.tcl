# Picture of a layout from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)

# The straps above M4 would hide the cells, so this copy loses them; nothing is written back.
set hidden {M5 M6 M7 M8 M9}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" && [$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      }
      if {$layer eq "NULL" && [$box getBlockVia] ne "NULL"} {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[lsearch -exact $hidden [$layer getName]] >= 0} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
save_image -width 1000 $::env(IMAGE_FILE)
