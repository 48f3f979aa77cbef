# Trumpeter-TILE compute tile, limits from the specification

kind = "block"
kit = "asap7"

# Planned at 28,000 cells, with the ceiling at twice that
cells = 56000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# 3% at 1.25 times full load is 2.4% at full load, of which the tile takes 0.6%.
# Sign-off measures the drop at the workload's power, and full load (every
# dynamic link also at a word a cycle) is 1.174 times that at the tile, so the
# bar at the workload's power is 0.6 / 1.174.
[limits]
ir_drop_pct = 0.51

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: 58% starting utilization gives 81.864 x 81.810 um
[[goal]]
figure = "die_area_um2"
max = 6700
