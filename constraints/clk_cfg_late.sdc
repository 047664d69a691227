# clk_cfg 40 ps later than clk_core at the block's pins (ps)

# The chip may deliver clk_cfg up to 40 ps after clk_core, beyond the
# uncertainties of the functional constraints, so this file is read after
# them to time the late edge of that window. It moves only the source
# latency, so the trees, the derates and the port budgets stay as they are.
set_clock_latency -source 40 [get_clocks clk_cfg]
