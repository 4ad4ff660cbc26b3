include = "signoff/gcr_lane.limits.toml"
design = "designs/gcr_lane.json"

# The lane's build folder; a trial layout is judged with -D lane_build=FOLDER
[vars]
lane_build = "build/lane"

[files]
synth = "$lane_build/synth/gcr_lane.v"
def = "$lane_build/results/asap7/gcr_lane/base/6_final.def"
gds = "$lane_build/results/asap7/gcr_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gcr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcr_lane.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after placement"

# Ring and scan pins: half their clock's period, as at the top's west edge. Each
# output runs down the channel to the top's registers in the strip, which the
# specification counts as 50 fF.
[[timing.port]]
name = ["ring_*", "scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 50

# Core ports on the south edge: the specification's 300 ps, derived from the top's wiring
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain passes from one clock to the other"

# Clock-domain crossings, in the functional mode

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n"]
modes = ["func"]
reason = "core reset pin: asserted asynchronously, released through the lane's core synchronizer, whose registered copy the ring stop's view of the core reset takes"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.stage1_n", "u_ring_reset_sync.stage2_n", "u_ring_stop.u_ring_view.stage1_n", "u_ring_stop.u_ring_view.stage2_n"]
modes = ["func"]
reason = "ring reset pin: asserted asynchronously, released through the lane's ring synchronizer and the ring stop's view of the ring reset"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "u_ring_reset_sync.stage2_n"]
modes = ["func"]
reason = "each domain's synchronized reset (the core's as its registered copy) reaches the other side of the ring-to-core bridge only through a reset synchronizer in that side's clock, whose registered copy closes that side"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.request_toggle", "u_ring_stop.ack_toggle", "u_ctrl.lock_request", "u_ring_stop.lock_held"]
reason = "toggles of the ring-to-core request and acknowledge, and the table lock request and grant, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.reg_write", "u_ring_stop.reg_address", "u_ring_stop.reg_write_data"]
reason = "request payload: written before the request toggles and held until the acknowledge has come back, read by the core only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.answer_data", "u_ring_stop.answer_error"]
to = ["u_ring_stop.ring_out_data"]
reason = "read answer: written with the acknowledge toggle and held until the next request, put on the ring only after the synchronized acknowledge"

# Synthesis builds the scan bypass of each reset synchronizer as a multiplexer with a consensus term,
# which the search cannot close by case analysis. With scan_mode at 0 that term never decides the
# output, so the pins reach these registers only in scan mode.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
to = ["core_reset_n", "u_ring_stop.ring_stage_reset_n"]
modes = ["func"]
reason = "reset pins seen through the scan bypass of their synchronizers, which is off in the functional mode, into the registered copies of the synchronizer outputs"
