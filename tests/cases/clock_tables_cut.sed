# The clock table of scripts/clock_measure.tcl without its closing line, as a run cut short
# expect: cut short
$d
