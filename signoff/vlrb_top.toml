include = "signoff/vlrb_top.limits.toml"
design = "design.json"

[vars]
part_views = "build/vlrb_part/views"

[files]
synth = "build/vlrb_top/synth.v"
def = "build/vlrb_top/final.def"
gds = "build/vlrb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vlrb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlrb_top.shift.sdc"]

# MACROS
# The partition's RTL stays in design.json, instantiated with no parameter
# override, and is simulated as RTL at this level.
[[macro]]
name = "vlrb_part"
lef = "$part_views/vlrb_part.lef"
gds = "build/vlrb_part/final.gds"
lib = { slow = "$part_views/vlrb_part_slow.lib", typical = "$part_views/vlrb_part_typical.lib", fast = "$part_views/vlrb_part_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge", "u_apb_regs.armed"]
reason = "APB handshake: the request enters the core, acknowledge and armed return to pclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_addr", "u_apb_regs.request_write", "u_apb_regs.request_data", "u_apb_regs.answer_data", "u_apb_regs.answer_error"]
reason = "held stable while the request or acknowledge is up, and taken only behind that signal's synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets inactive during shift"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"
