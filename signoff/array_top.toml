# Trumpeter-TILE array top, sign-off configuration
include = ["signoff/array_top.limits.toml", "signoff/array_top.bumps.toml"]
design = "designs/array_top.json"
patience = 3

# Bench run and corner of the power and drop checks
[vars]
workload = "test=workload"
power_corner = "SS"

[files]
synth = "build/array_top/synth.v"
def = "build/array_top/final.def"
gds = "build/array_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/array_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/array_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/array_top_bist.sdc"]

# Every other port, in every mode, with the edge links' 440 ps as the loosest
# budget (specification, I/O budgets)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Register port, 40% of the 10 ns rp_clk period outside the array
[[timing.port]]
name = "rp_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Test pins from the chip's test controller
[[timing.port]]
name = "bist_*"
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

# Power from the workload's steady-state window, which the bench prints. The
# supplies are fed at the bump sites (signoff/array_top.bumps.toml).
[power]
corner = "$power_corner"
workload = "$workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# The hardened tile, from its own run
[[macro]]
name = "tile"
lef = "build/tile/views/tile_final.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/tile_slow.lib", fast = "build/tile/views/tile_fast.lib", typical = "build/tile/views/tile_typical.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Asynchronous resets at the pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "rp_rst_n"]
reason = "asynchronous resets at the top's pins, each synchronized into its domain"

# Register port between rp_clk and clk (specification, Register port)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_handshake.request", "u_reg_port.u_access.ack", "u_reg_port.u_access.busy"]
reason = "the four-phase handshake levels, request into clk and acknowledge and busy into rp_clk, each through its own sync_2ff; these are not reset, so each side still sees the other's level across its own reset"

[[crossing]]
scheme = "reset"
from = ["rst", "u_reg_port.u_rp_reset.stage2"]
reason = "the core reset and the synchronized port reset, each carried into the other domain by a reset_sync there, which tells that side that the other is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_handshake.request_we", "u_reg_port.u_handshake.request_addr", "u_reg_port.u_handshake.request_wdata"]
reason = "request fields, loaded at the rp_clk edge that raises the request and loaded again only while the synchronized busy and acknowledge are low, that is with the clk side idle; the clk side takes them only when the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_access.result_data", "u_reg_port.u_access.result_err"]
reason = "the result, written at the clk edge that raises the acknowledge and held, without reset, until the next access; the rp_clk side copies it to rp_rdata and rp_err only while it waits and the synchronized acknowledge is high"

# Lockup latches of the scan chains, which the stitch adds after placement
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1_ASAP7_75t_R lockup latches, open while clk is low, where each of the 64 clk chains passes from a tile's clock tree to the top's; they hold the tile's last bit for half a cycle so that the top's first flop cannot take the next one on a late clock"

# Scan is added after synthesis and checked by the project's own shift simulation
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en and scan_mode low, and the tiles' scan inputs, tied low in the RTL, take the top's scan inputs once stitched, so those are held low too"

# The bist_fault run, beyond the design's twelve: every SRAM model reads a
# stuck bit, so a BIST collar that never reports a fault fails the run
[[extra_bench]]
top = "array_tb"
files = ["tb/edge_link.sv", "tb/reg_port_host.sv", "tb/array_tb.sv"]
defines = ["SRAM_FAULT_HOOK"]
plusargs = ["+test=bist_fault +sram_stuck=_bank"]

# An outside stop, and a reset, while tile 0's fdiv to x31 is in flight, then
# a program whose first port write is an ALU write to x31 (core specification,
# FPU results); read at the top's ports
[[extra_bench]]
top = "array_stop_tb"
files = ["tb/reg_port_host.sv", "tests/unit/array_stop_tb.sv"]
plusargs = ["+test=stop_x31"]
