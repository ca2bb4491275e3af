include = ["signoff/fdt_top.limits.toml", "signoff/fdt_top_power.toml"]
design = "designs/fdt_top.json"
# The top with four lanes takes several times a block's time in each tool.
patience = 3

# The layout's build folder; a trial layout is judged with -D layout=FOLDER.
[vars]
layout = "build/fdt_top"

[files]
synth = "build/fdt_top/1_synth/fdt_top.v"
def = "$layout/6_final/final.def"
gds = "$layout/6_final/final.gds"

# Ports that the locked limits leave open in one mode, and the drivers of
# the clock, reset and test inputs.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "noc_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "box_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 0.670]
output_ns = [0.0, 0.670]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_ctl_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk_ctl_o"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/fdt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdt_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fdt_lane"
lef = "build/fdt_lane/abstract/fdt_lane.lef"
gds = "build/fdt_lane/6_final/final.gds"
lib = { slow = "build/fdt_lane/abstract/fdt_lane_SS.lib", typical = "build/fdt_lane/abstract/fdt_lane_TT.lib", fast = "build/fdt_lane/abstract/fdt_lane_FF.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ctl_n"]
modes = ["func"]
reason = "each reset pin may change at any time and reaches only the first registers of two-register synchronizers that assert and release at clock edges: rst_n one on clk, rst_ctl_n one on clk for the core and one on clk_ctl for the control registers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ctl_n"]
modes = ["shift"]
reason = "in shift mode the resets enter through the same two-register synchronizers, which stay out of the scan chains"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane0.scan_in"]
modes = ["func"]
reason = "the functional constraints make paths from the scan inputs false: scan_en is held at 0, so the chains' first registers never select them, and the testbench drives random data on them in every functional run and fails if scan_en leaves 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# FAULTS
# Each breaks the miss count of the box records and must fail the bench at
# the box link.
[[fault]]
patch = "tests/faults/hits_for_misses.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/misses_shifted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/misses_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/misses_three_bits.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/misses_working.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/misses_zero.patch"
fails = "bench"
