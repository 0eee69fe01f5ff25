{
  "top": "tpe_part",
  "files": [
    "rtl/tpe_pkg.sv",
    "rtl/tpe_sync.sv",
    "rtl/tpe_rst_sync.sv",
    "rtl/tpe_cg.sv",
    "rtl/tpe_ring_node.sv",
    "rtl/tpe_reg_xing.sv",
    "rtl/tpe_cap.sv",
    "rtl/tpe_base.sv",
    "rtl/tpe_trig.sv",
    "rtl/tpe_hist.sv",
    "rtl/tpe_cfd.sv",
    "rtl/tpe_energy.sv",
    "rtl/tpe_req.sv",
    "rtl/tpe_chan_regs.sv",
    "rtl/tpe_chan.sv",
    "rtl/tpe_arb.sv",
    "rtl/tpe_div.sv",
    "rtl/tpe_walk_ram.sv",
    "rtl/tpe_walk.sv",
    "rtl/tpe_sq.sv",
    "rtl/tpe_tsc.sv",
    "rtl/tpe_horizon.sv",
    "rtl/tpe_part_regs.sv",
    "rtl/tpe_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 6.451,
      "target_ns": 6.451
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpe_part_tb",
    "files": [
      "tb/tpe_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latest",
      "+test=wrap",
      "+test=pulses",
      "+test=baseline",
      "+test=walk_write",
      "+test=backpressure",
      "+test=reset_smp",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=random",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tpe_model/part.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tpe_part/setup.tcl",
    "sdc": [
      "constraints/tpe_part_func.sdc"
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
