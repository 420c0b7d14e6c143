include = "signoff/vlrb_part.limits.toml"
design = "designs/vlrb_part.json"

[files]
synth = "build/vlrb_part/synth.v"
def = "build/vlrb_part/final.def"
gds = "build/vlrb_part/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vlrb_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlrb_part.shift.sdc"]

# PORT BUDGETS
# The partition's share of the top's paths, as the constraints derive them. The
# catch-all holds the least, and the named entries raise it for their ports.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.080]
output_ns = [0.0, 0.541]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["fill0_*", "fill1_*", "scan_in*"]
input_ns = [0.0, 0.135]

[[timing.port]]
name = ["rel_*", "cfg_rgs_window*", "rst_n"]
input_ns = [0.0, 0.300]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first placement"

# REBUILT
# The merged GDS carries no timestamps, so a rebuild from the same commit gives
# the same bytes and the same digest.
[[rebuilt]]
committed = "runs/digests/vlrb_part.gds.sha256"
built = "build/vlrb_part/final.gds.sha256"
