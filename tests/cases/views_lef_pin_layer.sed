# An abstract that puts core_clk on M6, a layer above the south pins.
# expect: LEF: pin core_clk is on M6, the DEF has it on M5
/^  PIN core_clk$/,/^  END core_clk$/s/LAYER M5 ;/LAYER M6 ;/
