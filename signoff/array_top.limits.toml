# Trumpeter-TILE array top, limits from the specification

kind = "block"
kit = "asap7"

# Planned at 14,000 cells of its own, corrected to 36,000 after the first
# synthesis (32 four-word link input FIFOs, stream buffers and reply slots),
# with the ceiling at twice that
cells = 72000

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "rp_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# Array edge links to the chip's I/O and DMA blocks, which balance to the array's clock
[[timing.port]]
name = "w0_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "w1_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "e0_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "e1_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# 3% at 1.25 times full load is 2.4% at full load, of which the top takes 1.8%.
# Full load is 1.110 times the workload's power at the top, which sign-off
# measures, so the bar at that power is 1.8 / 1.110.
[limits]
ir_drop_pct = 1.62

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis, with every bank taken as accessed each cycle
[power.macro_mw]
fakeram_256x64 = 4.0
fakeram_256x128 = 7.0

# Operand hop from the cycle a result is produced to the neighbor's EX
[[goal]]
figure = "bench_hop_latency_cycles"
max = 4

# One word per cycle on every link the sustained workload drives
[[goal]]
figure = "bench_link_words_per_kcycle"
min = 1000

# A whole-store refill takes one cycle per entry and at most 8 more
[[goal]]
figure = "bench_refill_overhead_cycles"
max = 8
