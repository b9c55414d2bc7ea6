# Extraction of a finished layout in OpenROAD, as the sign-off run extracts it
#
# The router's own extraction gives the wide SRAM clock nets about a quarter of the resistance
# that sign-off's does, which hid up to 20 ps of hold at the SRAM inputs at FF. The ECO
# therefore times on this extraction, with the cut resistances of the platform.

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
