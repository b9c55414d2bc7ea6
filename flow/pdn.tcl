# Power grid of txs: M1 and M2 rails, M5 to M7 straps, a mesh on M8 and M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells.  The block is fed over its M9 straps, which are its pins.  Over the
# banks M6 is the only horizontal signal layer, so its straps are twice as far apart
# as those on M5.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the cut spacing of V6 and V8, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: their M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells {fakeram_256x128} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}

# Link memories.  Each draws 1.5 mW on 8.4 x 33.6 um, twice a bank's density.  On the core
# grid alone that current ran 7 to 15 um sideways on M5 and M6 to the nearest M7 strap of
# its net, for 21 mV (3.0%) of static drop.  Two M7 straps of each net over each memory, at
# half its width apart, took that to 11 mV (run r03b).  They replace the core's M7 there and
# take 60 of the 312 M7 tracks over the two memories, where signals use 5%.
define_pdn_grid -name link_memories -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid link_memories -layer M7 -width 0.544 -spacing 1.546 -pitch 4.18 -offset 0.5
add_pdn_connect -grid link_memories -layers {M4 M5}
add_pdn_connect -grid link_memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid link_memories -layers {M7 M8}
