{
  "top": "tpe_part",
  "files": [
    "build/tpe_top_eco4/src/rtl/tpe_pkg.sv",
    "build/tpe_top_eco4/src/rtl/tpe_sync.sv",
    "build/tpe_top_eco4/src/rtl/tpe_rst_sync.sv",
    "build/tpe_top_eco4/src/rtl/tpe_cg.sv",
    "build/tpe_top_eco4/src/rtl/tpe_ring_node.sv",
    "build/tpe_top_eco4/src/rtl/tpe_reg_xing.sv",
    "build/tpe_top_eco4/src/rtl/tpe_cap.sv",
    "build/tpe_top_eco4/src/rtl/tpe_base.sv",
    "build/tpe_top_eco4/src/rtl/tpe_trig.sv",
    "build/tpe_top_eco4/src/rtl/tpe_hist.sv",
    "build/tpe_top_eco4/src/rtl/tpe_cfd.sv",
    "build/tpe_top_eco4/src/rtl/tpe_energy.sv",
    "build/tpe_top_eco4/src/rtl/tpe_req.sv",
    "build/tpe_top_eco4/src/rtl/tpe_chan_regs.sv",
    "build/tpe_top_eco4/src/rtl/tpe_chan.sv",
    "build/tpe_top_eco4/src/rtl/tpe_arb.sv",
    "build/tpe_top_eco4/src/rtl/tpe_div.sv",
    "build/tpe_top_eco4/src/rtl/tpe_walk_ram.sv",
    "build/tpe_top_eco4/src/rtl/tpe_walk.sv",
    "build/tpe_top_eco4/src/rtl/tpe_sq.sv",
    "build/tpe_top_eco4/src/rtl/tpe_tsc.sv",
    "build/tpe_top_eco4/src/rtl/tpe_horizon.sv",
    "build/tpe_top_eco4/src/rtl/tpe_part_regs.sv",
    "build/tpe_top_eco4/src/rtl/tpe_part.sv"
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
      "build/tpe_top_eco4/src/tb/tpe_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/tpe_top_eco4/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/tpe_top_eco4/src/tests/cases",
      "+test=latest +cases=build/tpe_top_eco4/src/tests/cases",
      "+test=wrap +cases=build/tpe_top_eco4/src/tests/cases",
      "+test=pulses +cases=build/tpe_top_eco4/src/tests/cases",
      "+test=baseline +cases=build/tpe_top_eco4/src/tests/cases",
      "+test=walk_write +cases=build/tpe_top_eco4/src/tests/cases",
      "+test=backpressure +cases=build/tpe_top_eco4/src/tests/cases",
      "+test=reset_smp +cases=build/tpe_top_eco4/src/tests/cases",
      "+test=reset_ring +cases=build/tpe_top_eco4/src/tests/cases",
      "+test=reset_both +cases=build/tpe_top_eco4/src/tests/cases",
      "+test=random +cases=build/tpe_top_eco4/src/tests/cases",
      "+test=registers +cases=build/tpe_top_eco4/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/tpe_top_eco4/src/model/tpe_model/part.py",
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
