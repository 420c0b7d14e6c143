kind = "block"
kit = "asap7"
cells = 140000                 # ceiling, twice the planned 70,000 of the top's own logic

[limits]
ir_drop_pct = 1.5              # half of 3% per rail, each partition takes the rest

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_64x21 = 0.4

# CORE CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.676
uncertainty_ns = [0.008, 0.0203]

# APB CLOCK
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS
# The catch-all covers every port in every mode, which puts the response links,
# lane buses and credits at 270 ps. A named entry after it only tightens it, so a
# later stepping can bind larger delays on the ports that it names.
[[timing.port]]
name = ["*"]
modes = ["*"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["disp_*", "lane_ready"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# THROUGHPUT, SUSTAINED UNIT-STRIDE WORKLOAD
[[goal]]
figure = "bench_fill_stall_pct"
max = 5.0

[[goal]]
figure = "bench_fills_per_cycle"
min = 1.9

# OUTLINE
# Four partitions at 62% utilization with channels of at most 12 um, and the
# south strip, in a rectangle of about 2.5:1.
[[goal]]
figure = "die_area_um2"
max = 218000.0
