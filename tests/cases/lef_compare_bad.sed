# out_xi_data[0] moved up one M4 track (48 nm)
/PIN out_xi_data\[0\]$/,/END out_xi_data\[0\]$/s/RECT  175.254 79.488 175.338 79.512/RECT  175.254 79.536 175.338 79.560/
