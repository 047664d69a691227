include = "signoff/bagan_jc_lr.limits.toml"
name = "bagan_jc_lr-reset_hold"
design = "derivative/long_reach_reset_hold/design.json"

# clk_cfg is divided 2:1 from clk_core in the chip clock unit
related_clocks = [["clk_core", "clk_cfg"]]

# bagan_jc_lr 1.2: bagan_jc_lr 1.1 with the AXI handshakes held from the fall
# of rst_cfg_n, laid out anew on 1.0's outline and pins
# (flow/long_reach_reset_hold.mk).
[files]
synth = "build/long_reach_reset_hold/synth/bagan_jc_lr.v"
def = "build/long_reach_reset_hold/final/bagan_jc_lr.def"
gds = "build/long_reach_reset_hold/final/bagan_jc_lr.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bagan_jc_shift.sdc"]

# The kit's register-file views carry placeholder internal power, and the
# specification counts each macro at its locked power, which is added to
# every instance. Their timing is read from run-time copies without the
# internal power (make macro-views), so each macro is counted once.
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
lib = { typical = "build/long_reach_reset_hold/macros/fakeregfile_32x46.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { typical = "build/long_reach_reset_hold/macros/fakeregfile_128x64.lib" }

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "registers are word-aligned, so the byte address bits are ignored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Static drop is fed at the bumps. Each rail has a bump every 40 um in both
# directions, VSS offset from VDD by half a pitch, and a bump lands on the M9
# straps under its 16 um pad: those at its centre and at either edge, 8 um
# apart. The sites are those of the floorplan grid check on this outline
# (build/long_reach/ir/ir.rpt of bagan_jc_lr 1.0, whose outline and grid this
# layout keeps), and the lists below are written from it by
# scripts/bump_sources.py. Points east of the core, where no strap runs, are
# left out.
[power]
sources.VDD = [
    ["M9", 30.160, 28.035], ["M9", 30.160, 36.035], ["M9", 30.160, 44.035], ["M9", 38.160, 28.035], ["M9", 38.160, 36.035], ["M9", 38.160, 44.035], ["M9", 46.160, 28.035], ["M9", 46.160, 36.035], ["M9", 46.160, 44.035],
    ["M9", 30.160, 68.035], ["M9", 30.160, 76.035], ["M9", 30.160, 84.035], ["M9", 38.160, 68.035], ["M9", 38.160, 76.035], ["M9", 38.160, 84.035], ["M9", 46.160, 68.035], ["M9", 46.160, 76.035], ["M9", 46.160, 84.035],
    ["M9", 70.160, 28.035], ["M9", 70.160, 36.035], ["M9", 70.160, 44.035], ["M9", 78.160, 28.035], ["M9", 78.160, 36.035], ["M9", 78.160, 44.035], ["M9", 86.160, 28.035], ["M9", 86.160, 36.035], ["M9", 86.160, 44.035],
    ["M9", 70.160, 68.035], ["M9", 70.160, 76.035], ["M9", 70.160, 84.035], ["M9", 78.160, 68.035], ["M9", 78.160, 76.035], ["M9", 78.160, 84.035], ["M9", 86.160, 68.035], ["M9", 86.160, 76.035], ["M9", 86.160, 84.035],
    ["M9", 110.160, 28.035], ["M9", 110.160, 36.035], ["M9", 110.160, 44.035], ["M9", 118.160, 28.035], ["M9", 118.160, 36.035], ["M9", 118.160, 44.035], ["M9", 126.160, 28.035], ["M9", 126.160, 36.035], ["M9", 126.160, 44.035],
    ["M9", 110.160, 68.035], ["M9", 110.160, 76.035], ["M9", 110.160, 84.035], ["M9", 118.160, 68.035], ["M9", 118.160, 76.035], ["M9", 118.160, 84.035], ["M9", 126.160, 68.035], ["M9", 126.160, 76.035], ["M9", 126.160, 84.035],
    ["M9", 150.160, 28.035], ["M9", 150.160, 36.035], ["M9", 150.160, 44.035], ["M9", 158.160, 28.035], ["M9", 158.160, 36.035], ["M9", 158.160, 44.035], ["M9", 166.160, 28.035], ["M9", 166.160, 36.035], ["M9", 166.160, 44.035],
    ["M9", 150.160, 68.035], ["M9", 150.160, 76.035], ["M9", 150.160, 84.035], ["M9", 158.160, 68.035], ["M9", 158.160, 76.035], ["M9", 158.160, 84.035], ["M9", 166.160, 68.035], ["M9", 166.160, 76.035], ["M9", 166.160, 84.035],
]
sources.VSS = [
    ["M9", 10.160, 8.035], ["M9", 10.160, 16.035], ["M9", 10.160, 24.035], ["M9", 18.160, 8.035], ["M9", 18.160, 16.035], ["M9", 18.160, 24.035], ["M9", 26.160, 8.035], ["M9", 26.160, 16.035], ["M9", 26.160, 24.035],
    ["M9", 10.160, 48.035], ["M9", 10.160, 56.035], ["M9", 10.160, 64.035], ["M9", 18.160, 48.035], ["M9", 18.160, 56.035], ["M9", 18.160, 64.035], ["M9", 26.160, 48.035], ["M9", 26.160, 56.035], ["M9", 26.160, 64.035],
    ["M9", 50.160, 8.035], ["M9", 50.160, 16.035], ["M9", 50.160, 24.035], ["M9", 58.160, 8.035], ["M9", 58.160, 16.035], ["M9", 58.160, 24.035], ["M9", 66.160, 8.035], ["M9", 66.160, 16.035], ["M9", 66.160, 24.035],
    ["M9", 50.160, 48.035], ["M9", 50.160, 56.035], ["M9", 50.160, 64.035], ["M9", 58.160, 48.035], ["M9", 58.160, 56.035], ["M9", 58.160, 64.035], ["M9", 66.160, 48.035], ["M9", 66.160, 56.035], ["M9", 66.160, 64.035],
    ["M9", 90.160, 8.035], ["M9", 90.160, 16.035], ["M9", 90.160, 24.035], ["M9", 98.160, 8.035], ["M9", 98.160, 16.035], ["M9", 98.160, 24.035], ["M9", 106.160, 8.035], ["M9", 106.160, 16.035], ["M9", 106.160, 24.035],
    ["M9", 90.160, 48.035], ["M9", 90.160, 56.035], ["M9", 90.160, 64.035], ["M9", 98.160, 48.035], ["M9", 98.160, 56.035], ["M9", 98.160, 64.035], ["M9", 106.160, 48.035], ["M9", 106.160, 56.035], ["M9", 106.160, 64.035],
    ["M9", 130.160, 8.035], ["M9", 130.160, 16.035], ["M9", 130.160, 24.035], ["M9", 138.160, 8.035], ["M9", 138.160, 16.035], ["M9", 138.160, 24.035], ["M9", 146.160, 8.035], ["M9", 146.160, 16.035], ["M9", 146.160, 24.035],
    ["M9", 130.160, 48.035], ["M9", 130.160, 56.035], ["M9", 130.160, 64.035], ["M9", 138.160, 48.035], ["M9", 138.160, 56.035], ["M9", 138.160, 64.035], ["M9", 146.160, 48.035], ["M9", 146.160, 56.035], ["M9", 146.160, 64.035],
    ["M9", 170.160, 8.035], ["M9", 170.160, 16.035], ["M9", 170.160, 24.035],
    ["M9", 170.160, 48.035], ["M9", 170.160, 56.035], ["M9", 170.160, 64.035],
]

# Port drivers and the budgets of the shift mode. Shift keeps the functional
# budgets, and the test ports take a fifth of their chain's clock period.
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

# shift mode keeps the functional budgets
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "terr_*"
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

# test ports: a fifth of the chain's clock period
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.1667]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1667]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1667]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.0]

# every other port: a small buffer outside, and 20 um of wire and a buffer input at outputs
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_wr_*.wptr_gray_q", "u_lane_rd_*.rptr_gray_q", "u_lane_wr_*.overflow_q", "u_regs.inject_strobe_q"]
reason = "Gray pointers of the elastic buffers, the stretched overflow flag and the parity-injection strobe, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_adc_x_n", "rst_adc_y_n", "rst_adc_c_n"]
modes = ["func"]
reason = "each reset port reaches only its own reset chain, and each converter reset also the converter-reset flag chain in the core"

# The chip's abstract stays that of bagan_jc_lr 1.0: the new layout keeps its
# outline, its pins and their order.
[frozen]
start = "build/long_reach/final/bagan_jc_lr.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "bagan_jc_lr 1.2 is a new layout of a changed RTL under bagan_jc_lr 1.0's abstract"

# The speed grade's periods (ps in the constraints, ns here)
[[goal]]
figure = "period_clk_core_ns"
max = 0.8334

[[goal]]
figure = "period_clk_adc_x_ns"
max = 0.8334

[[goal]]
figure = "period_clk_adc_y_ns"
max = 0.8334

[[goal]]
figure = "period_clk_adc_c_ns"
max = 0.8334

[[goal]]
figure = "period_clk_cfg_ns"
max = 1.6667
