include = "signoff/rosella_dls.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/9_final.odb"
gds = "build/flow/9_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/rosella_dls.sdc"]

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
