# The extraction with the east trunk net renamed, so that it has no *D_NET of its own
# expect: no *D_NET for 1 clock nets
s/^\(\*[0-9][0-9]* clk_trunk_east[0-9]*\)$/\1_lost/
