# Takes the netlist's logic out of the frozen table's list of kept items.
s/"logic", //
