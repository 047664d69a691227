# bagan_jc_lr limits: the long-reach derivative, with the statement of work's
# targets at the 1.2 GHz grade and 128-entry delay buffers
kind = "block"
kit = "asap7"
cells = 110000                   # ceiling: twice the estimated 55,000 placed cells (53,000 and the longer valid lines)

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"                 # M8 and M9 carry power only

# The statement of work counts 2.5 mW per 32x46 and 4.0 mW per 64x64 macro.
# Fitted linearly in bits (1,472 and 4,096), 8,192 bits give 6.3 mW, rounded up.
[power]
macro_mw.fakeregfile_128x64 = 6.5
macro_mw.fakeregfile_32x46 = 2.5

[timing]
max_delay_ns = 0.5               # Gray pointer launch to synchronizer

# configuration clock, divided 2:1 from the core
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.045]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.045]

# core and converter clocks at 1.2 GHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8334
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# converter lanes, each against its own converter clock
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.4]

# timing-error return
[[timing.port]]
name = "terr_*"
modes = ["func"]
input_ns = [0.0, 0.445]

# corrected data
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.355]

# AXI4-Lite
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

# four samples per data lane every core cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 16

# outline of release 1.0: 53 % starting utilization of its own netlist, 2:1, long east-west
[[goal]]
figure = "die_area_um2"
max = 16600
