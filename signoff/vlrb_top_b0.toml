include = "signoff/vlrb_top.limits.toml"
name = "vlrb_top_b0"
design = "design.json"

[vars]
part_views = "build/vlrb_part/views"

# The RTL is A0's, so A0's synthesis netlist is B0's too.
[files]
synth = "build/vlrb_top/synth.v"
def = "build/vlrb_top_b0/final.def"
gds = "build/vlrb_top_b0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vlrb_top_b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlrb_top_b0.shift.sdc"]

# B0 PORT BUDGETS
# The link inputs and the lane outputs have 340 ps outside in B0, tighter than
# the catch-all's 270.
[[timing.port]]
name = ["rsp0_valid", "rsp1_valid", "rsp0_tag*", "rsp1_tag*", "rsp0_data*", "rsp1_data*"]
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = ["lane0_*", "lane1_*", "lane2_*", "lane3_*"]
modes = ["func"]
output_ns = [0.0, 0.340]

# FROZEN
# B0 is an ECO on A0's final layout. Cells may move and buffers may change on
# the port paths, while the ports, the logic, the clock tree and the outline
# stay as A0 has them. The lane3_* pins move, so pins and pin order are not kept.
[frozen]
start = "build/vlrb_top/final.def"
keep = ["ports", "logic", "clock_tree", "outline"]
reason = "B0 moves the lane3_* pins to the upper east edge and rebuffers the port paths on A0's routed top; no clock cell or register may change"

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
    "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
    "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
    "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
    "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
    "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "the registers are word aligned, so the byte offset is ignored, and no writable field is wider than five bits (CONFIG[4:0], ERROR[4:0], COUNT_CLEAR[0])"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# REBUILT
[[rebuilt]]
committed = "runs/digests/vlrb_top_b0.gds.sha256"
built = "build/vlrb_top_b0/final.gds.sha256"
