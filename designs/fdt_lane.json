{
  "top": "fdt_lane",
  "files": [
    "rtl/fdt_pkg.sv",
    "rtl/common/fdt_clock_gate.sv",
    "rtl/common/fdt_sram_256x128.sv",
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
    "rtl/lane/fdt_lane_walker.sv"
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
    "sync": true
  },
  "bench": {
    "top": "fdt_lane_tb",
    "files": [
      "tb/lane/fdt_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=lane_workload",
      "+test=mask +case=lane_mask",
      "+test=short +case=lane_short",
      "+test=saturation +case=lane_saturation",
      "+test=stall +case=lane_stall",
      "+test=reset +case=lane_reset",
      "+test=cascade +case=lane_cascade",
      "+test=long +case=lane_long",
      "+test=exact +case=lane_exact",
      "+test=stages +case=lane_stages"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fdt_lane/setup.tcl",
    "sdc": [
      "constraints/fdt_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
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
