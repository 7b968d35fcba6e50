include = "signoff/rosella_dls.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/9_final.odb"
gds = "build/flow/9_final.gds"

# POWER
# The supplies come in through bumps of 16 um, each rail's 50 um apart
# (VDD at x 30, 80, 130 and y 36, 86; VSS at x 55, 105 and y 11, 61,
# 111). Each bump feeds the M9 straps of its rail under it, at its centre
# and 6 um either side.
[power]
sources.VDD = [
    ["M9", 27.88, 30.0], ["M9", 27.88, 36.0], ["M9", 27.88, 42.0],
    ["M9", 27.88, 80.0], ["M9", 27.88, 86.0], ["M9", 27.88, 92.0],
    ["M9", 81.88, 30.0], ["M9", 81.88, 36.0], ["M9", 81.88, 42.0],
    ["M9", 81.88, 80.0], ["M9", 81.88, 86.0], ["M9", 81.88, 92.0],
    ["M9", 125.08, 30.0], ["M9", 125.08, 36.0], ["M9", 125.08, 42.0],
    ["M9", 135.88, 30.0], ["M9", 135.88, 36.0], ["M9", 135.88, 42.0],
    ["M9", 125.08, 80.0], ["M9", 125.08, 86.0], ["M9", 125.08, 92.0],
    ["M9", 135.88, 80.0], ["M9", 135.88, 86.0], ["M9", 135.88, 92.0],
]
sources.VSS = [
    ["M9", 57.08, 5.0], ["M9", 57.08, 11.0], ["M9", 57.08, 17.0],
    ["M9", 57.08, 55.0], ["M9", 57.08, 61.0], ["M9", 57.08, 67.0],
    ["M9", 57.08, 105.0], ["M9", 57.08, 111.0], ["M9", 57.08, 117.0],
    ["M9", 100.28, 5.0], ["M9", 100.28, 11.0], ["M9", 100.28, 17.0],
    ["M9", 111.08, 5.0], ["M9", 111.08, 11.0], ["M9", 111.08, 17.0],
    ["M9", 100.28, 55.0], ["M9", 100.28, 61.0], ["M9", 100.28, 67.0],
    ["M9", 111.08, 55.0], ["M9", 111.08, 61.0], ["M9", 111.08, 67.0],
    ["M9", 100.28, 105.0], ["M9", 100.28, 111.0], ["M9", 100.28, 117.0],
    ["M9", 111.08, 105.0], ["M9", 111.08, 111.0], ["M9", 111.08, 117.0],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/rosella_dls.sdc"]
vars = { PIX_PERIOD_PS = "841.7" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/rosella_dls.sdc"]

# PORT BUDGETS, SCAN
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.3]

# PORT BUDGETS, SHIFT MODE
[[timing.port]]
name = ["la_*", "dp_*"]
modes = ["shift"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["front_*"]
modes = ["shift"]
output_ns = [0.0, 0.34]

[[timing.port]]
name = ["rear_*"]
modes = ["shift"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the block has no test-mode logic; the port is part of the chip's scan interface, and both sign-off modes hold it by case analysis"

# SRAMS
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after placement; functional mode holds both scan controls low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_ring_n"]
reason = "asynchronous reset pins, each into the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot.request", "u_snapshot.acknowledge", "u_snapshot.need", "u_snapshot.align_toggle", "u_snapshot.align_seen"]
reason = "four-phase snapshot handshake, the pixel side's request level and the alignment toggle, each a level into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.hold_width", "u_snapshot.hold_height", "u_snapshot.hold_grad_step", "u_snapshot.hold_rear_floor"]
reason = "the snapshot's holding register is stable while the request is high, and the shadow registers load only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.align_held_causes"]
reason = "the held alignment causes load only with a change of the alignment toggle and stay still until the ring side has taken that change; STATUS reads them only in the ring cycle in which the synchronized toggle differs from its copy, at least two ring cycles after they load"
