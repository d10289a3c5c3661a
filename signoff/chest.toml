include = "signoff/chest.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/chest.v"
def = "build/final/chest.def"
gds = "build/final/chest.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/chest_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/chest_shift.sdc"]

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
from = ["u_ctrl.done_error", "u_ctrl.done_discards", "u_ctrl.ndp_counter", "u_ctrl.done_lane_cycles"]
reason = "results held stable through the done handshake; the APB side loads them on the synchronized done request"

[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1"]
reason = "lockup latches where a scan chain passes between the pclk and clk flops, so shift holds across the two clock trees"

# Scan ports carry nothing in functional mode; their budget there is half a core
# period, as the functional constraints set it.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.354]
output_ns = [0.0, 0.354]
