# bagan_jc limits, from the statement of work (Targets, Clocks, Memories)
kind = "block"
kit = "asap7"
cells = 106000                   # ceiling: twice the estimated 53,000 placed cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"                 # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_64x64 = 4.0
macro_mw.fakeregfile_32x46 = 2.5

[timing]
max_delay_ns = 0.5               # Gray pointer launch to synchronizer

# configuration clock, divided 2:1 from the core
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.045]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.045]

# core and converter clocks
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8889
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

# outline at RTL freeze: 53 % starting utilization of the frozen netlist, 2:1, long east-west
[[goal]]
figure = "die_area_um2"
max = 15800
