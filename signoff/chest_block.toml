# What both speed grades judge alike: the one layout, netlist and views, the macros,
# the power sources, the scan, the crossings and the extra bench. Each grade's
# configuration (chest.toml at 1.41 GHz, chest_1500.toml at 1.5 GHz) includes this
# file beside its locked limits, and adds its design file, its constraints and the
# scan ports' bound, which follow the core period.
patience = 3

[files]
synth = "build/synth/chest.v"
def = "build/final/chest.def"
gds = "build/final/chest.gds"

# Static drop is fed at the SoC's M8 strap landings on the block's M7 supply
# straps, 20 um apart (written by scripts/ir_sources.py from the routed DEF)
[power]
sources.VDD = [["M7", 4.152, 5.0], ["M7", 4.152, 25.0], ["M7", 4.152, 45.0], ["M7", 4.152, 65.0], ["M7", 4.152, 85.0], ["M7", 4.152, 105.0], ["M7", 4.152, 125.0], ["M7", 4.152, 145.0], ["M7", 4.152, 165.0], ["M7", 4.152, 185.0], ["M7", 4.152, 205.0], ["M7", 4.152, 225.0], ["M7", 14.952, 5.0], ["M7", 14.952, 25.0], ["M7", 14.952, 45.0], ["M7", 14.952, 65.0], ["M7", 14.952, 85.0], ["M7", 14.952, 105.0], ["M7", 14.952, 125.0], ["M7", 14.952, 145.0], ["M7", 14.952, 165.0], ["M7", 14.952, 185.0], ["M7", 14.952, 205.0], ["M7", 14.952, 225.0], ["M7", 25.752, 5.0], ["M7", 25.752, 25.0], ["M7", 25.752, 45.0], ["M7", 25.752, 65.0], ["M7", 25.752, 85.0], ["M7", 25.752, 105.0], ["M7", 25.752, 125.0], ["M7", 25.752, 145.0], ["M7", 25.752, 165.0], ["M7", 25.752, 185.0], ["M7", 25.752, 205.0], ["M7", 25.752, 225.0], ["M7", 36.552, 5.0], ["M7", 36.552, 25.0], ["M7", 36.552, 45.0], ["M7", 36.552, 65.0], ["M7", 36.552, 85.0], ["M7", 36.552, 105.0], ["M7", 36.552, 125.0], ["M7", 36.552, 145.0], ["M7", 36.552, 165.0], ["M7", 36.552, 185.0], ["M7", 36.552, 205.0], ["M7", 36.552, 225.0], ["M7", 47.352, 5.0], ["M7", 47.352, 25.0], ["M7", 47.352, 45.0], ["M7", 47.352, 65.0], ["M7", 47.352, 85.0], ["M7", 47.352, 105.0], ["M7", 47.352, 125.0], ["M7", 47.352, 145.0], ["M7", 47.352, 165.0], ["M7", 47.352, 185.0], ["M7", 47.352, 205.0], ["M7", 47.352, 225.0], ["M7", 58.152, 5.0], ["M7", 58.152, 25.0], ["M7", 58.152, 45.0], ["M7", 58.152, 65.0], ["M7", 58.152, 85.0], ["M7", 58.152, 105.0], ["M7", 58.152, 125.0], ["M7", 58.152, 145.0], ["M7", 58.152, 165.0], ["M7", 58.152, 185.0], ["M7", 58.152, 205.0], ["M7", 58.152, 225.0], ["M7", 68.952, 5.0], ["M7", 68.952, 25.0], ["M7", 68.952, 45.0], ["M7", 68.952, 65.0], ["M7", 68.952, 85.0], ["M7", 68.952, 105.0], ["M7", 68.952, 125.0], ["M7", 68.952, 145.0], ["M7", 68.952, 165.0], ["M7", 68.952, 185.0], ["M7", 68.952, 205.0], ["M7", 68.952, 225.0], ["M7", 79.752, 5.0], ["M7", 79.752, 25.0], ["M7", 79.752, 45.0], ["M7", 79.752, 65.0], ["M7", 79.752, 85.0], ["M7", 79.752, 105.0], ["M7", 79.752, 125.0], ["M7", 79.752, 145.0], ["M7", 79.752, 165.0], ["M7", 79.752, 185.0], ["M7", 79.752, 205.0], ["M7", 79.752, 225.0], ["M7", 90.552, 5.0], ["M7", 90.552, 25.0], ["M7", 90.552, 45.0], ["M7", 90.552, 65.0], ["M7", 90.552, 85.0], ["M7", 90.552, 105.0], ["M7", 90.552, 125.0], ["M7", 90.552, 145.0], ["M7", 90.552, 165.0], ["M7", 90.552, 185.0], ["M7", 90.552, 205.0], ["M7", 90.552, 225.0], ["M7", 101.352, 5.0], ["M7", 101.352, 25.0], ["M7", 101.352, 45.0], ["M7", 101.352, 65.0], ["M7", 101.352, 85.0], ["M7", 101.352, 105.0], ["M7", 101.352, 125.0], ["M7", 101.352, 145.0], ["M7", 101.352, 165.0], ["M7", 101.352, 185.0], ["M7", 101.352, 205.0], ["M7", 101.352, 225.0], ["M7", 112.152, 5.0], ["M7", 112.152, 25.0], ["M7", 112.152, 45.0], ["M7", 112.152, 65.0], ["M7", 112.152, 85.0], ["M7", 112.152, 105.0], ["M7", 112.152, 125.0], ["M7", 112.152, 145.0], ["M7", 112.152, 165.0], ["M7", 112.152, 185.0], ["M7", 112.152, 205.0], ["M7", 112.152, 225.0], ["M7", 122.952, 5.0], ["M7", 122.952, 25.0], ["M7", 122.952, 45.0], ["M7", 122.952, 65.0], ["M7", 122.952, 85.0], ["M7", 122.952, 105.0], ["M7", 122.952, 125.0], ["M7", 122.952, 145.0], ["M7", 122.952, 165.0], ["M7", 122.952, 185.0], ["M7", 122.952, 205.0], ["M7", 122.952, 225.0], ["M7", 133.752, 5.0], ["M7", 133.752, 25.0], ["M7", 133.752, 45.0], ["M7", 133.752, 65.0], ["M7", 133.752, 85.0], ["M7", 133.752, 105.0], ["M7", 133.752, 125.0], ["M7", 133.752, 145.0], ["M7", 133.752, 165.0], ["M7", 133.752, 185.0], ["M7", 133.752, 205.0], ["M7", 133.752, 225.0], ["M7", 144.552, 5.0], ["M7", 144.552, 25.0], ["M7", 144.552, 45.0], ["M7", 144.552, 65.0], ["M7", 144.552, 85.0], ["M7", 144.552, 105.0], ["M7", 144.552, 125.0], ["M7", 144.552, 145.0], ["M7", 144.552, 165.0], ["M7", 144.552, 185.0], ["M7", 144.552, 205.0], ["M7", 144.552, 225.0]]
sources.VSS = [["M7", 3.16, 15.0], ["M7", 3.16, 35.0], ["M7", 3.16, 55.0], ["M7", 3.16, 75.0], ["M7", 3.16, 95.0], ["M7", 3.16, 115.0], ["M7", 3.16, 135.0], ["M7", 3.16, 155.0], ["M7", 3.16, 175.0], ["M7", 3.16, 195.0], ["M7", 3.16, 215.0], ["M7", 3.16, 235.0], ["M7", 13.96, 15.0], ["M7", 13.96, 35.0], ["M7", 13.96, 55.0], ["M7", 13.96, 75.0], ["M7", 13.96, 95.0], ["M7", 13.96, 115.0], ["M7", 13.96, 135.0], ["M7", 13.96, 155.0], ["M7", 13.96, 175.0], ["M7", 13.96, 195.0], ["M7", 13.96, 215.0], ["M7", 13.96, 235.0], ["M7", 24.76, 15.0], ["M7", 24.76, 35.0], ["M7", 24.76, 55.0], ["M7", 24.76, 75.0], ["M7", 24.76, 95.0], ["M7", 24.76, 115.0], ["M7", 24.76, 135.0], ["M7", 24.76, 155.0], ["M7", 24.76, 175.0], ["M7", 24.76, 195.0], ["M7", 24.76, 215.0], ["M7", 24.76, 235.0], ["M7", 35.56, 15.0], ["M7", 35.56, 35.0], ["M7", 35.56, 55.0], ["M7", 35.56, 75.0], ["M7", 35.56, 95.0], ["M7", 35.56, 115.0], ["M7", 35.56, 135.0], ["M7", 35.56, 155.0], ["M7", 35.56, 175.0], ["M7", 35.56, 195.0], ["M7", 35.56, 215.0], ["M7", 35.56, 235.0], ["M7", 46.36, 15.0], ["M7", 46.36, 35.0], ["M7", 46.36, 55.0], ["M7", 46.36, 75.0], ["M7", 46.36, 95.0], ["M7", 46.36, 115.0], ["M7", 46.36, 135.0], ["M7", 46.36, 155.0], ["M7", 46.36, 175.0], ["M7", 46.36, 195.0], ["M7", 46.36, 215.0], ["M7", 46.36, 235.0], ["M7", 57.16, 15.0], ["M7", 57.16, 35.0], ["M7", 57.16, 55.0], ["M7", 57.16, 75.0], ["M7", 57.16, 95.0], ["M7", 57.16, 115.0], ["M7", 57.16, 135.0], ["M7", 57.16, 155.0], ["M7", 57.16, 175.0], ["M7", 57.16, 195.0], ["M7", 57.16, 215.0], ["M7", 57.16, 235.0], ["M7", 67.96, 15.0], ["M7", 67.96, 35.0], ["M7", 67.96, 55.0], ["M7", 67.96, 75.0], ["M7", 67.96, 95.0], ["M7", 67.96, 115.0], ["M7", 67.96, 135.0], ["M7", 67.96, 155.0], ["M7", 67.96, 175.0], ["M7", 67.96, 195.0], ["M7", 67.96, 215.0], ["M7", 67.96, 235.0], ["M7", 78.76, 15.0], ["M7", 78.76, 35.0], ["M7", 78.76, 55.0], ["M7", 78.76, 75.0], ["M7", 78.76, 95.0], ["M7", 78.76, 115.0], ["M7", 78.76, 135.0], ["M7", 78.76, 155.0], ["M7", 78.76, 175.0], ["M7", 78.76, 195.0], ["M7", 78.76, 215.0], ["M7", 78.76, 235.0], ["M7", 89.56, 15.0], ["M7", 89.56, 35.0], ["M7", 89.56, 55.0], ["M7", 89.56, 75.0], ["M7", 89.56, 95.0], ["M7", 89.56, 115.0], ["M7", 89.56, 135.0], ["M7", 89.56, 155.0], ["M7", 89.56, 175.0], ["M7", 89.56, 195.0], ["M7", 89.56, 215.0], ["M7", 89.56, 235.0], ["M7", 100.36, 15.0], ["M7", 100.36, 35.0], ["M7", 100.36, 55.0], ["M7", 100.36, 75.0], ["M7", 100.36, 95.0], ["M7", 100.36, 115.0], ["M7", 100.36, 135.0], ["M7", 100.36, 155.0], ["M7", 100.36, 175.0], ["M7", 100.36, 195.0], ["M7", 100.36, 215.0], ["M7", 100.36, 235.0], ["M7", 111.16, 15.0], ["M7", 111.16, 35.0], ["M7", 111.16, 55.0], ["M7", 111.16, 75.0], ["M7", 111.16, 95.0], ["M7", 111.16, 115.0], ["M7", 111.16, 135.0], ["M7", 111.16, 155.0], ["M7", 111.16, 175.0], ["M7", 111.16, 195.0], ["M7", 111.16, 215.0], ["M7", 111.16, 235.0], ["M7", 121.96, 15.0], ["M7", 121.96, 35.0], ["M7", 121.96, 55.0], ["M7", 121.96, 75.0], ["M7", 121.96, 95.0], ["M7", 121.96, 115.0], ["M7", 121.96, 135.0], ["M7", 121.96, 155.0], ["M7", 121.96, 175.0], ["M7", 121.96, 195.0], ["M7", 121.96, 215.0], ["M7", 121.96, 235.0], ["M7", 132.76, 15.0], ["M7", 132.76, 35.0], ["M7", 132.76, 55.0], ["M7", 132.76, 75.0], ["M7", 132.76, 95.0], ["M7", 132.76, 115.0], ["M7", 132.76, 135.0], ["M7", 132.76, 155.0], ["M7", 132.76, 175.0], ["M7", 132.76, 195.0], ["M7", 132.76, 215.0], ["M7", 132.76, 235.0], ["M7", 143.56, 15.0], ["M7", 143.56, 35.0], ["M7", 143.56, 55.0], ["M7", 143.56, 75.0], ["M7", 143.56, 95.0], ["M7", 143.56, 115.0], ["M7", 143.56, 135.0], ["M7", 143.56, 155.0], ["M7", 143.56, 175.0], ["M7", 143.56, 195.0], ["M7", 143.56, 215.0], ["M7", 143.56, 235.0]]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, lockup latches and the clock gates' test enables are stitched after placement; functional mode holds test_mode and scan_en low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_done.ack", "u_apb.u_start.req", "u_ctrl.core_busy", "u_ctrl.u_done.req", "u_ctrl.u_start.ack"]
reason = "four-phase start and done handshakes and the core busy level, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
to = ["u_reset_core.stage", "u_reset_apb.stage"]
reason = "each reset pin enters the first stage of its own domain's three-stage synchronizer, which asserts and releases synchronously"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_core.stage[2]"]
reason = "the synchronized core reset reaches the APB side through a two-stage synchronizer, for the core-reset outcome"

[[crossing]]
scheme = "qualified"
from = ["u_apb.ltf_count", "u_apb.csd", "u_apb.window_start", "u_apb.window_length", "u_apb.sign_words"]
reason = "configuration held stable while busy; the core samples it on the synchronized start request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.done_error", "u_ctrl.done_discards", "u_ctrl.ndp_counter", "u_ctrl.done_lane_cycles", "u_ctrl.done_full_scale"]
reason = "results held stable through the done handshake; the APB side loads them on the synchronized done request"

[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1"]
reason = "lockup latches where a scan chain passes between the pclk and clk flops, so shift holds across the two clock trees"

# Sign-off takes twelve runs of a bench at most, so the three runs that the design's
# bench has no room for stand here. A release counts no extra bench, so make signoff
# runs these itself (make extra-bench).
[[extra_bench]]
top = "chest_full_scale_tb"
files = ["tb/chest_full_scale_tb.sv"]
plusargs = [
  "+test=full_scale_resets +seed=23 +reset=apb +verilator+rand+reset+2 +verilator+seed+23",
  "+test=pilots +seed=4 +reset=apb +verilator+rand+reset+2 +verilator+seed+4",
  "+test=random_start +seed=12 +reset=core +verilator+rand+reset+2 +verilator+seed+12"
]

# Committed hand-off views, copied by make release-views from make views
[[rebuilt]]
committed = "views/chest.lef"
built = "build/views/chest.lef"

[[rebuilt]]
committed = "views/chest_*.lib"
built = "build/views/chest_*.lib"

[[rebuilt]]
committed = "views/chest_*.sdc"
built = "build/views/chest_*.sdc"
