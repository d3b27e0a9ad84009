{
  "top": "dms_top",
  "files": [
    "build/metal/sources/rtl/dms_pkg.sv",
    "build/metal/sources/rtl/dms_tables_pkg.sv",
    "build/metal/sources/rtl/dms_top_pkg.sv",
    "build/metal/sources/rtl/dms_clock_gate.sv",
    "build/metal/sources/rtl/dms_pair_difference.sv",
    "build/metal/sources/rtl/dms_partner_stage.sv",
    "build/metal/sources/rtl/dms_lane.sv",
    "build/metal/sources/rtl/dms_window_lists.sv",
    "build/metal/sources/rtl/dms_merge.sv",
    "build/metal/sources/rtl/dms_cfg_stage.sv",
    "build/metal/sources/rtl/dms_tile.sv",
    "build/metal/sources/rtl/dms_sync.sv",
    "build/metal/sources/rtl/dms_reset.sv",
    "build/metal/sources/rtl/dms_clock_divider.sv",
    "build/metal/sources/rtl/dms_axi_slave.sv",
    "build/metal/sources/rtl/dms_registers.sv",
    "build/metal/sources/rtl/dms_status.sv",
    "build/metal/sources/rtl/dms_cfg_sender.sv",
    "build/metal/sources/rtl/dms_cand_buffer.sv",
    "build/metal/sources/rtl/dms_result.sv",
    "build/metal/sources/rtl/dms_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dms_tb",
    "files": [
      "build/metal/sources/model/dms_model_pkg.sv",
      "build/metal/sources/tb/dms_stimulus_pkg.sv",
      "build/metal/sources/tb/dms_axi_checker.sv",
      "build/metal/sources/tb/dms_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=function +seed=2",
      "+test=pipeline +seed=3",
      "+test=config +seed=4",
      "+test=core_reset +seed=5",
      "+test=axi_reset +seed=6",
      "+test=reset_transfer +seed=7",
      "+test=both_resets +seed=8",
      "+test=framing_flag +verilator+rand+reset+2 +verilator+seed+7 +seed=7",
      "+test=soak +seed=9",
      "+test=duplicates +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/sources/model/dms_model_pkg.sv",
  "macros": [
    "dms_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dms_top_metal.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
