# the core read register's bit 0 loading a constant, in the netlist
/ \\u_crossing\.read_data\[0\]\$_DFF_P_  (/,/);/s/\.D([^)]*)/.D(1'b0)/
