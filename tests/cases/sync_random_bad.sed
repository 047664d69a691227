# The xq reader aligns on its own synchronized write pointer instead of xi's
# (the failing case of design review finding R1).
/u_lane_rd_xq (/,/);/s/\.align_pointer  (wptr_sync\[XI\])/.align_pointer  (wptr_sync[XQ])/
