{
  "top": "fdt_top",
  "files": [
    "rtl/fdt_pkg.sv",
    "rtl/common/fdt_clock_div.sv",
    "rtl/common/fdt_clock_gate.sv",
    "rtl/common/fdt_clock_mux.sv",
    "rtl/common/fdt_reset_sync.sv",
    "rtl/common/fdt_sram_256x128.sv",
    "rtl/common/fdt_sram_256x64.sv",
    "rtl/common/fdt_sram_64x256.sv",
    "rtl/lane/fdt_lane.sv",
    "rtl/lane/fdt_lane_band_rx.sv",
    "rtl/lane/fdt_lane_builder.sv",
    "rtl/lane/fdt_lane_cascade_mem.sv",
    "rtl/lane/fdt_lane_evaluator.sv",
    "rtl/lane/fdt_lane_extract.sv",
    "rtl/lane/fdt_lane_integral_mem.sv",
    "rtl/lane/fdt_lane_sequencer.sv",
    "rtl/lane/fdt_lane_sqrt.sv",
    "rtl/lane/fdt_lane_square_sum.sv",
    "rtl/lane/fdt_lane_variance.sv",
    "rtl/lane/fdt_lane_walker.sv",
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
    "rtl/top/fdt_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdt_tb",
    "files": [
      "tb/fdt_noc_slave.sv",
      "tb/fdt_port_checks.sv",
      "tb/fdt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +perf_cycles=51082:27156 +perf_slots=338610:176464",
      "+test=basic +case=basic",
      "+test=track +case=track",
      "+test=window_mask +case=window_mask",
      "+test=long_band +case=long_band",
      "+test=overflow +case=overflow",
      "+test=core_reset +case=basic",
      "+test=ctl_reset +case=basic",
      "+test=system_reset +case=basic",
      "+test=errors +case=misses",
      "+test=exact +case=exact",
      "+test=word_zero +case=word_zero"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fdt_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fdt_top/setup.tcl",
    "sdc": [
      "constraints/fdt_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_use_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-Cost FPGA Face Detection for Analog Video Cameras",
      "Hardware Architecture for Object Detection Based on AdaBoost Algorithm"
    ]
  }
}
