# Virtual-array assembler, 140 MHz grade: the specification's sign-off limits.
# A drop-in replacement for vaa: same ports, pins, outline and macros.

kind = "block"
kit = "ihp-sg13g2"

# about 35,500 cells at four lanes; a ceiling
cells = 71000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2142]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# cube write stream
[[timing.port]]
name = ["cw_*"]
modes = ["func"]
input_ns = [0.0, 3.4]

# detection port and the snapshot stream's TREADY
[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["snap_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]

# APB, whose bridge is far away
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# throughput, one snapshot per 256/L cycles at four lanes, and capacity per half
[[goal]]
figure = "bench_snapshot_interval_cycles"
max = 64

[[goal]]
figure = "bench_drained_per_half"
min = 24

# the same outline as vaa: die 2,230.08 x 1,118.88 um
[[goal]]
figure = "die_area_um2"
max = 2495192
