include = "signoff/bagan_jc.limits.toml"
name = "bagan_jc-reset_hold"
design = "eco/reset_hold/design.json"

# clk_cfg is divided 2:1 from clk_core in the chip clock unit
related_clocks = [["clk_core", "clk_cfg"]]

# Release 1.7: release 1.6 with the AXI handshakes held from the fall of
# rst_cfg_n and the delay buffers mended, synthesized at the 1.2 GHz periods
# and laid out anew with release 1.4's spare groups (flow/reset_hold.mk).
[files]
synth = "build/reset_hold/synth/bagan_jc.v"
def = "build/reset_hold/final/bagan_jc.def"
gds = "build/reset_hold/final/bagan_jc.gds"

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
lib = { typical = "build/reset_hold/macros/fakeregfile_32x46.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = { typical = "build/reset_hold/macros/fakeregfile_64x64.lib" }

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]", "s_axi_wdata[31]"]
reason = "registers are word-aligned, so the byte address bits are ignored, and no register field reaches bit 31"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Static drop is fed at the bumps. Each rail has a bump every 40 um in both
# directions, VSS offset from VDD by half a pitch, and a bump lands on the M9
# straps under its 16 um pad: those at its centre and at either edge, 8 um
# apart. The sites are those of the floorplan grid check (build/ir/ir.rpt).
# M9 straps of each rail repeat every 8 um from the core's corner, which the
# core margin fixes, so the sites stay on straps of their own net whatever the
# netlist's size, as long as the die keeps its 174 x 90 um outline within a
# few percent. Each line below is one bump, three points on each strap.
[power]
sources.VDD = [
    ["M9", 30.16, 26.82], ["M9", 30.16, 34.82], ["M9", 30.16, 42.82], ["M9", 38.16, 26.82], ["M9", 38.16, 34.82], ["M9", 38.16, 42.82], ["M9", 46.16, 26.82], ["M9", 46.16, 34.82], ["M9", 46.16, 42.82],
    ["M9", 70.16, 26.82], ["M9", 70.16, 34.82], ["M9", 70.16, 42.82], ["M9", 78.16, 26.82], ["M9", 78.16, 34.82], ["M9", 78.16, 42.82], ["M9", 86.16, 26.82], ["M9", 86.16, 34.82], ["M9", 86.16, 42.82],
    ["M9", 110.16, 26.82], ["M9", 110.16, 34.82], ["M9", 110.16, 42.82], ["M9", 118.16, 26.82], ["M9", 118.16, 34.82], ["M9", 118.16, 42.82], ["M9", 126.16, 26.82], ["M9", 126.16, 34.82], ["M9", 126.16, 42.82],
    ["M9", 150.16, 26.82], ["M9", 150.16, 34.82], ["M9", 150.16, 42.82], ["M9", 158.16, 26.82], ["M9", 158.16, 34.82], ["M9", 158.16, 42.82], ["M9", 166.16, 26.82], ["M9", 166.16, 34.82], ["M9", 166.16, 42.82],
    ["M9", 30.16, 66.82], ["M9", 30.16, 74.82], ["M9", 30.16, 82.82], ["M9", 38.16, 66.82], ["M9", 38.16, 74.82], ["M9", 38.16, 82.82], ["M9", 46.16, 66.82], ["M9", 46.16, 74.82], ["M9", 46.16, 82.82],
    ["M9", 70.16, 66.82], ["M9", 70.16, 74.82], ["M9", 70.16, 82.82], ["M9", 78.16, 66.82], ["M9", 78.16, 74.82], ["M9", 78.16, 82.82], ["M9", 86.16, 66.82], ["M9", 86.16, 74.82], ["M9", 86.16, 82.82],
    ["M9", 110.16, 66.82], ["M9", 110.16, 74.82], ["M9", 110.16, 82.82], ["M9", 118.16, 66.82], ["M9", 118.16, 74.82], ["M9", 118.16, 82.82], ["M9", 126.16, 66.82], ["M9", 126.16, 74.82], ["M9", 126.16, 82.82],
    ["M9", 150.16, 66.82], ["M9", 150.16, 74.82], ["M9", 150.16, 82.82], ["M9", 158.16, 66.82], ["M9", 158.16, 74.82], ["M9", 158.16, 82.82], ["M9", 166.16, 66.82], ["M9", 166.16, 74.82], ["M9", 166.16, 82.82],
]
sources.VSS = [
    ["M9", 10.16, 6.82], ["M9", 10.16, 14.82], ["M9", 10.16, 22.82], ["M9", 18.16, 6.82], ["M9", 18.16, 14.82], ["M9", 18.16, 22.82], ["M9", 26.16, 6.82], ["M9", 26.16, 14.82], ["M9", 26.16, 22.82],
    ["M9", 50.16, 6.82], ["M9", 50.16, 14.82], ["M9", 50.16, 22.82], ["M9", 58.16, 6.82], ["M9", 58.16, 14.82], ["M9", 58.16, 22.82], ["M9", 66.16, 6.82], ["M9", 66.16, 14.82], ["M9", 66.16, 22.82],
    ["M9", 90.16, 6.82], ["M9", 90.16, 14.82], ["M9", 90.16, 22.82], ["M9", 98.16, 6.82], ["M9", 98.16, 14.82], ["M9", 98.16, 22.82], ["M9", 106.16, 6.82], ["M9", 106.16, 14.82], ["M9", 106.16, 22.82],
    ["M9", 130.16, 6.82], ["M9", 130.16, 14.82], ["M9", 130.16, 22.82], ["M9", 138.16, 6.82], ["M9", 138.16, 14.82], ["M9", 138.16, 22.82], ["M9", 146.16, 6.82], ["M9", 146.16, 14.82], ["M9", 146.16, 22.82],
    ["M9", 10.16, 46.82], ["M9", 10.16, 54.82], ["M9", 10.16, 62.82], ["M9", 18.16, 46.82], ["M9", 18.16, 54.82], ["M9", 18.16, 62.82], ["M9", 26.16, 46.82], ["M9", 26.16, 54.82], ["M9", 26.16, 62.82],
    ["M9", 50.16, 46.82], ["M9", 50.16, 54.82], ["M9", 50.16, 62.82], ["M9", 58.16, 46.82], ["M9", 58.16, 54.82], ["M9", 58.16, 62.82], ["M9", 66.16, 46.82], ["M9", 66.16, 54.82], ["M9", 66.16, 62.82],
    ["M9", 90.16, 46.82], ["M9", 90.16, 54.82], ["M9", 90.16, 62.82], ["M9", 98.16, 46.82], ["M9", 98.16, 54.82], ["M9", 98.16, 62.82], ["M9", 106.16, 46.82], ["M9", 106.16, 54.82], ["M9", 106.16, 62.82],
    ["M9", 130.16, 46.82], ["M9", 130.16, 54.82], ["M9", 130.16, 62.82], ["M9", 138.16, 46.82], ["M9", 138.16, 54.82], ["M9", 138.16, 62.82], ["M9", 146.16, 46.82], ["M9", 146.16, 54.82], ["M9", 146.16, 62.82],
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

# The chip's abstract stays that of release 1.4: the new layout keeps its
# outline, its pins and their order.
[frozen]
start = "build/spare/final/bagan_jc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 is a new layout of a changed RTL under release 1.4's abstract"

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
