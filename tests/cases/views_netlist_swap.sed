# A netlist in which the drivers of eg_data[5] and eg_data[6] have changed places, so the
# first header byte of the short run comes out with those bits exchanged. The short run's traffic
# follows the period, so its first header differs at 1 GHz; either line is the expected failure.
# expect: byte 0 is d4, expected b4
# expect: byte 0 is 44, expected 24
s/\.Y(eg_data\[5\])/.Y(eg_data_swapped)/
s/\.Y(eg_data\[6\])/.Y(eg_data[5])/
s/\.Y(eg_data_swapped)/.Y(eg_data[6])/
