{
  "top": "gpm_blender",
  "files": [
    "rtl/gpm_pkg.sv",
    "rtl/gpm_sram_256x128.sv",
    "rtl/gpm_sram_256x64.sv",
    "rtl/gpm_clock_gate.sv",
    "rtl/gpm_skid.sv",
    "rtl/gpm_reset_tree.sv",
    "rtl/gpm_intake.sv",
    "rtl/gpm_control.sv",
    "rtl/gpm_refwin.sv",
    "rtl/gpm_neighbor.sv",
    "rtl/gpm_sad.sv",
    "rtl/gpm_interp_lane.sv",
    "rtl/gpm_interp.sv",
    "rtl/gpm_interbuf.sv",
    "rtl/gpm_intra_shifter.sv",
    "rtl/gpm_intra_lane.sv",
    "rtl/gpm_intra.sv",
    "rtl/gpm_weight_gen.sv",
    "rtl/gpm_blend_lane.sv",
    "rtl/gpm_blend.sv",
    "rtl/gpm_output.sv",
    "rtl/gpm_blender.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gpm_blender_tb",
    "files": [
      "tb/gpm_blender_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=smoke +case=smoke",
      "+test=shapes +case=shapes",
      "+test=modes +case=modes",
      "+test=search +case=search",
      "+test=edges +case=edges",
      "+test=windows +case=windows +seed=3",
      "+test=stalls +case=shapes +seed=1",
      "+test=stalls +case=edges +seed=2",
      "+test=late +case=late",
      "+test=reset +case=reset",
      "+test=partitions +case=partitions"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/gpm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gpm_blender.sdc"
    ]
  },
  "goal": {
    "figure": "cu64_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}