include = ["signoff/bagan_jc.limits.toml", "signoff/bagan_jc-terr_invert.frozen.toml"]
name = "bagan_jc-terr_invert"
design = "eco/terr_invert/design.json"

# clk_cfg is divided 2:1 from clk_core in the chip clock unit
related_clocks = [["clk_core", "clk_cfg"]]

# ECO 1 on release 1.0's routed database. The netlist of the patched RTL is
# release 1.0's synthesis netlist with the changed cones of a fresh synthesis
# patched in (eco/eco.mk says why).
[files]
synth = "build/terr_invert/synth_patch/bagan_jc.v"
def = "build/terr_invert/final/bagan_jc.def"
gds = "build/terr_invert/final/bagan_jc.gds"

[[mode]]
name = "func"
sdc = ["constraints/bagan_jc_func.sdc"]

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
lib = { typical = "build/macros/fakeregfile_32x46.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = { typical = "build/macros/fakeregfile_64x64.lib" }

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
input_ns = [0.0, 0.1778]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1778]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1778]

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

# The ECO starts from release 1.0's routed database, read from its DEF
# because sign-off's reader takes no database of a newer schema. Only new
# cells are placed, with every start cell locked, so placement and the clock
# tree may differ from the start only in what the patch removes and adds.
# That list is generated with the patch, and must equal the committed one.
[frozen]
start = "build/final/bagan_jc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO 1 (TERR_INVERT) on the routed database of release 1.0"

[[rebuilt]]
built = "build/terr_invert/patch/frozen.toml"
committed = "signoff/bagan_jc-terr_invert.frozen.toml"

# Bounds from the patch report, before the layout: the patch copies 188
# cells and adds 8 registers, and repair may add up to a fifth more; it
# removes 71 cells; no start cell may move or change size; 404 nets get a pin
# that the patch changes, and the incremental router may reroute as many
# neighbours again and a quarter on top.
[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "cells_removed"
max = 71

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# Mutants of the ECO's added RTL lines. The ECO's RTL is the patched copy in
# build/terr_invert/src, so each patch changes that copy, and the polarity test
# must fail on it.
[[fault]]
name = "regs_field_low"
patch = "tests/faults/terr_invert/regs_field_low.patch"
fails = "bench:run/test=terr_invert"

[[fault]]
name = "regs_reset_set"
patch = "tests/faults/terr_invert/regs_reset_set.patch"
fails = "bench:run/test=terr_invert"

[[fault]]
name = "regs_no_reset"
patch = "tests/faults/terr_invert/regs_no_reset.patch"
fails = "bench:run/test=terr_invert"

[[fault]]
name = "regs_readback_missing"
patch = "tests/faults/terr_invert/regs_readback_missing.patch"
fails = "bench:run/test=terr_invert"

[[fault]]
name = "regs_readback_no_gap"
patch = "tests/faults/terr_invert/regs_readback_no_gap.patch"
fails = "bench:run/test=terr_invert"

[[fault]]
name = "regs_bit3_stored"
patch = "tests/faults/terr_invert/regs_bit3_stored.patch"
fails = "bench:run/test=terr_invert"

[[fault]]
name = "regs_yq_stuck"
patch = "tests/faults/terr_invert/regs_yq_stuck.patch"
fails = "bench:run/test=terr_invert"

[[fault]]
name = "regs_lanes_reversed"
patch = "tests/faults/terr_invert/regs_lanes_reversed.patch"
fails = "bench:run/test=terr_invert"

[[fault]]
name = "top_xq_takes_xi"
patch = "tests/faults/terr_invert/top_xq_takes_xi.patch"
fails = "bench:run/test=terr_invert"

[[fault]]
name = "top_yi_yq_swapped"
patch = "tests/faults/terr_invert/top_yi_yq_swapped.patch"
fails = "bench:run/test=terr_invert"

[[fault]]
name = "top_yq_tied_low"
patch = "tests/faults/terr_invert/top_yq_tied_low.patch"
fails = "bench:run/test=terr_invert"

[[fault]]
name = "tmf_no_xor"
patch = "tests/faults/terr_invert/tmf_no_xor.patch"
fails = "bench:run/test=terr_invert"

[[fault]]
name = "tmf_raise_inverted"
patch = "tests/faults/terr_invert/tmf_raise_inverted.patch"
fails = "bench:run/test=terr_invert"

[[fault]]
name = "tmf_sign_bit6"
patch = "tests/faults/terr_invert/tmf_sign_bit6.patch"
fails = "bench:run/test=terr_invert"

[[fault]]
name = "tmf_sign_early"
patch = "tests/faults/terr_invert/tmf_sign_early.patch"
fails = "bench:run/test=terr_invert"
