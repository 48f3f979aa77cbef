# Trumpeter-TILE compute tile, sign-off configuration
include = "signoff/tile.limits.toml"
design = "designs/tile.json"

# Bench run and corner of the power and drop checks
[vars]
workload = "test=workload"
power_corner = "SS"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# Every port, in every mode: the neighbor links' 440 ps is the loosest budget
# (specification, I/O budgets), with the top's driver and load
[[timing.port]]
name = "*"
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Memory network ports at the N edge, 560 ps
[[timing.port]]
name = "n_*"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tile_*"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The synchronized reset and the scan wiring come from the top's N strip
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Power from the array workload's steady-state window, which the bench prints
[power]
corner = "$power_corner"
workload = "$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Scan is added after synthesis and checked by the project's own shift simulation
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en and scan_mode low"

# The top's bench instantiates the SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The tile-level bench for FPU, ISA and network corners, with the memory side played by the bench
[[extra_bench]]
top = "tile_tb"
files = ["tb/edge_link.sv", "tb/tile_tb.sv"]
plusargs = ["+test=alu", "+test=memory", "+test=fpu_arith", "+test=fpu_misc", "+test=fpu_divsqrt", "+test=network", "+test=fault"]

# An outside stop, and a reset, while tile 0's fdiv to x31 is in flight, then
# a program whose first port write is an ALU write to x31 (core specification,
# FPU results); the array around the tile is its RTL, as in the design's bench
[[extra_bench]]
top = "array_stop_tb"
files = ["rtl/top/*.sv", "tb/reg_port_host.sv", "tests/unit/array_stop_tb.sv"]
plusargs = ["+test=stop_x31"]
