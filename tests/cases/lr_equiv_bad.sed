# the clock gate of the AXI write data held open, in the routed netlist
/ \\clockgate\$_2  (/,/);/s/\.ENA([^)]*)/.ENA(1'b1)/
