# M8 and M9 carry only the grid, and the platform gives them no resistance, which stops the
# final report's IR drop analysis. The resistances are the extraction rules' own, and no signal
# runs there to need a capacitance.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 0
