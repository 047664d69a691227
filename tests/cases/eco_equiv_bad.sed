# ECO synthesis netlist with a planted fault for the equivalence check: the
# sign register of xi takes a constant, so its lane ignores TERR_INVERT.
/u_tmf_xi\.sign_transport\$_DFF_P_ /,/;/s/\.D([^)]*)/.D(1'b0)/
