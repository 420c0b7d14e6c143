kind = "block"
kit = "asap7"
cells = 120000                 # ceiling, twice the planned 60,000

[limits]
ir_drop_pct = 1.5              # half of 3% per rail, the top takes the rest

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 2.0

# CORE CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.676
uncertainty_ns = [0.008, 0.0203]

# SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# OUTLINE
# The partition's cells and SRAMs at 62% utilization.
[[goal]]
figure = "die_area_um2"
max = 31200.0
