# An abstract whose eg_valid pin stands 1 um inside the east edge, as if the pins had been
# written from a shrunk outline.
# expect: LEF: pin eg_valid is not on the east edge
/^  PIN eg_valid$/,/^  END eg_valid$/s/RECT  269\.376 \([0-9.]*\) 269\.46 /RECT  268.376 \1 268.46 /
