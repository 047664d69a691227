# the clock gate of the AXI write data held open
/ clockgate\$_2 (/,/);/s/\.ENA([^)]*)/.ENA(1'b1)/
