{
  "top": "dms_tile",
  "files": [
    "rtl/dms_pkg.sv",
    "rtl/dms_tables_pkg.sv",
    "rtl/dms_clock_gate.sv",
    "rtl/dms_pair_difference.sv",
    "rtl/dms_partner_stage.sv",
    "rtl/dms_lane.sv",
    "rtl/dms_window_lists.sv",
    "rtl/dms_merge.sv",
    "rtl/dms_cfg_stage.sv",
    "rtl/dms_tile.sv"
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
    "instance": "dut.gen_tile[0].u_tile",
    "files": [
      "rtl/dms_top_pkg.sv",
      "rtl/dms_sync.sv",
      "rtl/dms_reset.sv",
      "rtl/dms_clock_divider.sv",
      "rtl/dms_axi_slave.sv",
      "rtl/dms_registers.sv",
      "rtl/dms_status.sv",
      "rtl/dms_cfg_sender.sv",
      "rtl/dms_cand_buffer.sv",
      "rtl/dms_result.sv",
      "rtl/dms_top.sv",
      "model/dms_model_pkg.sv",
      "tb/dms_stimulus_pkg.sv",
      "tb/dms_axi_checker.sv",
      "tb/dms_tb.sv"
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
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7 +seed=7",
      "+test=soak +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dms_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dms_tile.func.sdc"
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