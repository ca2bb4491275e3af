include = "signoff/fdt_lane.limits.toml"
design = "designs/fdt_lane.json"

[files]
synth = "build/fdt_lane/1_synth/fdt_lane.v"
def = "build/fdt_lane/6_final/final.def"
gds = "build/fdt_lane/6_final/final.gds"

# Port budgets of the lane: half of the one-cycle hop on each side of the
# pin, derived in doc/constraints.rst for all four placements.
[[timing.port]]
name = "band_*"
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hit_*"
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "csc_*"
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/fdt_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdt_lane_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

# The top's staging memory, which the lane's bench instantiates around it.
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The top's bench with the lane in place as dut.u_lane0 to u_lane3. It runs
# the lane under the top's own link registers and scheduler, which the
# lane's bench stands in for.
[[extra_bench]]
top = "fdt_tb"
files = [
  "rtl/fdt_pkg.sv",
  "rtl/common/fdt_clock_div.sv",
  "rtl/common/fdt_clock_mux.sv",
  "rtl/common/fdt_reset_sync.sv",
  "rtl/common/fdt_sram_256x64.sv",
  "rtl/top/fdt_band_gen.sv",
  "rtl/top/fdt_box_send.sv",
  "rtl/top/fdt_clock_reset.sv",
  "rtl/top/fdt_ctl_regs.sv",
  "rtl/top/fdt_frame_ctl.sv",
  "rtl/top/fdt_group.sv",
  "rtl/top/fdt_hit_merge.sv",
  "rtl/top/fdt_lane_port.sv",
  "rtl/top/fdt_mac.sv",
  "rtl/top/fdt_noc_read.sv",
  "rtl/top/fdt_scale_table.sv",
  "rtl/top/fdt_staging.sv",
  "rtl/top/fdt_top.sv",
  "rtl/top/fdt_tracker.sv",
  "tb/fdt_noc_slave.sv",
  "tb/fdt_port_checks.sv",
  "tb/fdt_tb.sv",
]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +case=workload +perf_cycles=51082:27156 +perf_slots=338610:176464",
  "+test=basic +case=basic",
  "+test=track +case=track",
  "+test=window_mask +case=window_mask",
  "+test=long_band +case=long_band",
  "+test=overflow +case=overflow",
  "+test=core_reset +case=basic",
  "+test=ctl_reset +case=basic",
  "+test=system_reset +case=basic",
  "+test=errors +case=basic",
  "+test=exact +case=exact",
  "+test=word_zero +case=word_zero",
]
