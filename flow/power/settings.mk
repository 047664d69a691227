# Release 1.2 layout settings: release 1.1's function with clock gates from
# synthesis, a lighter clock tree and power recovery on the routed paths

# cells
# The clock gates come from synthesis, so ICG cells are no longer barred.
export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*

# clock tree
# Leaf buffers drive about 16 clock pins and 20 um of wire, which BUFx4f
# drives within the slew limit for a third of BUFx12f's internal power.
export CTS_BUF_LIST     = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CTS_MACRO_LEAF_BUF = BUFx12f_ASAP7_75t_L

# ECO on the routed database
export POWER_RECOVERY   = 1
export POWER_SETUP_MARGIN = 10
