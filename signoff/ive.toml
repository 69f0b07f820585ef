# ============================================================================
# ive.toml : sign-off configuration of the IVE block
# ============================================================================

include = "signoff/ive.limits.toml"
design  = "design.json"

# About 125,000 cells after the clock tree: every tool's time-out is tripled.
patience = 3

# The final database is the routed ECO's (make eco); -D variant=base reads the
# routed block before it.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/ive/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/ive/$variant/6_final.odb"
gds   = "build/flow/results/asap7/ive/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "scan_enable"
sdc  = ["constraints/scan_enable.sdc"]

# ----------------------------------------------------------------------------
# Clocks of the scan enable's mode
# ----------------------------------------------------------------------------

# As in shift, the tester drives every clock at 10 ns from one source.
[[timing.clock]]
name           = ["*"]
modes          = ["scan_enable"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

# ----------------------------------------------------------------------------
# Port budgets of the test modes
# ----------------------------------------------------------------------------

# Shift and the scan enable's mode run every clock at 10 ns from the tester,
# so every port keeps the west budget.
[[timing.port]]
name      = ["*"]
modes     = ["shift", "scan_enable"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# scan_en changes on the tester's 10 ns cycle and keeps 40% of it.
[[timing.port]]
name      = ["scan_en"]
modes     = ["scan_enable"]
input_pct = [0.0, 40.0]

[[timing.port]]
name      = ["tms", "tdi", "tdo"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# The scan ports keep 40% of the core period in the at-speed modes, as the
# register port does of its own.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to another"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n", "trst_n"]
modes  = ["func", "mbist"]
reason = "each reset pin reaches only its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n", "trst_n"]
modes  = ["shift", "capture", "scan_enable"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each reset directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done", "u_regs.complete", "u_regs.request", "u_tap.mbist_start", "u_tap.u_done_sync.stable"]
reason = "two-flop synchronizers: MBIST done into tck and back into clk, the register handshake between reg_clk and clk, and START into clk"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.first_address", "u_mbist.status"]
to     = ["u_tap.data_shift"]
reason = "MBIST status is captured into the TAP data register only while the synchronized done flag is set. It changes only in a test, and a test takes the macros only after done, which a core reset leaves set, has been seen low in tck and back in clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data"]
to     = ["u_regs.reg_rdata"]
reason = "read data is loaded by the first access of a request only and held in clk until the request is seen low, also when a core reset makes the access again, and reg_clk loads it on the synchronized completion (four-phase handshake)"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.mbist_groups"]
to     = ["u_mbist.test_data", "u_mbist.test_tag"]
reason = "GROUPS is written before START and taken in clk on the synchronized START"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_addr", "u_regs.held_wdata", "u_regs.held_we"]
reason = "the request fields are held in reg_clk while the request is high, and clk takes them on the synchronized request"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points under the bump array, generated by scripts/bump_sources.tcl from
# the floorplan's grid (make bump-sources). Three points on each M9 strap
# inside a bump's 20 um square.
[power]
sources.VDD = [["M9", 22.500, 17.000], ["M9", 22.500, 25.000], ["M9", 22.500, 33.000], ["M9", 32.500, 17.000], ["M9", 32.500, 25.000], ["M9", 32.500, 33.000], ["M9", 22.500, 117.000], ["M9", 22.500, 125.000], ["M9", 22.500, 133.000], ["M9", 32.500, 117.000], ["M9", 32.500, 125.000], ["M9", 32.500, 133.000], ["M9", 72.500, 67.000], ["M9", 72.500, 75.000], ["M9", 72.500, 83.000], ["M9", 82.500, 67.000], ["M9", 82.500, 75.000], ["M9", 82.500, 83.000], ["M9", 72.500, 167.000], ["M9", 72.500, 175.000], ["M9", 72.500, 183.000], ["M9", 82.500, 167.000], ["M9", 82.500, 175.000], ["M9", 82.500, 183.000], ["M9", 122.500, 17.000], ["M9", 122.500, 25.000], ["M9", 122.500, 33.000], ["M9", 132.500, 17.000], ["M9", 132.500, 25.000], ["M9", 132.500, 33.000], ["M9", 122.500, 117.000], ["M9", 122.500, 125.000], ["M9", 122.500, 133.000], ["M9", 132.500, 117.000], ["M9", 132.500, 125.000], ["M9", 132.500, 133.000], ["M9", 172.500, 67.000], ["M9", 172.500, 75.000], ["M9", 172.500, 83.000], ["M9", 182.500, 67.000], ["M9", 182.500, 75.000], ["M9", 182.500, 83.000], ["M9", 172.500, 167.000], ["M9", 172.500, 175.000], ["M9", 172.500, 183.000], ["M9", 182.500, 167.000], ["M9", 182.500, 175.000], ["M9", 182.500, 183.000], ["M9", 222.500, 17.000], ["M9", 222.500, 25.000], ["M9", 222.500, 33.000], ["M9", 232.500, 17.000], ["M9", 232.500, 25.000], ["M9", 232.500, 33.000], ["M9", 222.500, 117.000], ["M9", 222.500, 125.000], ["M9", 222.500, 133.000], ["M9", 232.500, 117.000], ["M9", 232.500, 125.000], ["M9", 232.500, 133.000]]
sources.VSS = [["M9", 17.500, 67.000], ["M9", 17.500, 75.000], ["M9", 17.500, 83.000], ["M9", 27.500, 67.000], ["M9", 27.500, 75.000], ["M9", 27.500, 83.000], ["M9", 17.500, 167.000], ["M9", 17.500, 175.000], ["M9", 17.500, 183.000], ["M9", 27.500, 167.000], ["M9", 27.500, 175.000], ["M9", 27.500, 183.000], ["M9", 67.500, 17.000], ["M9", 67.500, 25.000], ["M9", 67.500, 33.000], ["M9", 77.500, 17.000], ["M9", 77.500, 25.000], ["M9", 77.500, 33.000], ["M9", 67.500, 117.000], ["M9", 67.500, 125.000], ["M9", 67.500, 133.000], ["M9", 77.500, 117.000], ["M9", 77.500, 125.000], ["M9", 77.500, 133.000], ["M9", 117.500, 67.000], ["M9", 117.500, 75.000], ["M9", 117.500, 83.000], ["M9", 127.500, 67.000], ["M9", 127.500, 75.000], ["M9", 127.500, 83.000], ["M9", 117.500, 167.000], ["M9", 117.500, 175.000], ["M9", 117.500, 183.000], ["M9", 127.500, 167.000], ["M9", 127.500, 175.000], ["M9", 127.500, 183.000], ["M9", 167.500, 17.000], ["M9", 167.500, 25.000], ["M9", 167.500, 33.000], ["M9", 177.500, 17.000], ["M9", 177.500, 25.000], ["M9", 177.500, 33.000], ["M9", 167.500, 117.000], ["M9", 167.500, 125.000], ["M9", 167.500, 133.000], ["M9", 177.500, 117.000], ["M9", 177.500, 125.000], ["M9", 177.500, 133.000], ["M9", 217.500, 67.000], ["M9", 217.500, 75.000], ["M9", 217.500, 83.000], ["M9", 227.500, 67.000], ["M9", 227.500, 75.000], ["M9", 227.500, 83.000], ["M9", 217.500, 167.000], ["M9", 217.500, 175.000], ["M9", 217.500, 183.000], ["M9", 227.500, 167.000], ["M9", 227.500, 175.000], ["M9", 227.500, 183.000]]
