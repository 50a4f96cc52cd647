# Fornax-LNK eight-cell derivative, stepping C: the derivative's targets with the core clock at
# 1.15 GHz (869 ps) in the functional mode. Kept equal to the derivative's limits file in every
# other line.
kind = "block"
kit = "asap7"

# Twice the planned 50,000 instances, as a ceiling: synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Dictionary SRAM power assumed for IR analysis
[power]
macro_mw.fakeram_256x64 = 1.6

# Core clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ring clock, asynchronous to the core
[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Pixel stream, north edge
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Track output, south edge
[[timing.port]]
name = "trk_*"
modes = ["func"]
output_pct = [0, 45]

# Halo tracks, west and east edges
[[timing.port]]
name = "halo_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Configuration ring, south-west corner
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every other port, and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Event rate and latency, printed by the sustained workload run
[[goal]]
figure = "bench_cycles_per_event"
max = 256

[[goal]]
figure = "bench_latency_cycles"
max = 280

# Die outline from the first synthesis: 47% utilization, 3:2 (247.752 x 165.780 um)
[[goal]]
figure = "die_area_um2"
max = 41073
