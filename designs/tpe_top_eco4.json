{
  "top": "tpe_top",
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
    "build/tpe_top_eco4/src/rtl/tpe_part.sv",
    "build/tpe_top_eco4/src/rtl/tpe_top_tsc.sv",
    "build/tpe_top_eco4/src/rtl/tpe_sync_pipe.sv",
    "build/tpe_top_eco4/src/rtl/tpe_inq.sv",
    "build/tpe_top_eco4/src/rtl/tpe_mrg.sv",
    "build/tpe_top_eco4/src/rtl/tpe_skew.sv",
    "build/tpe_top_eco4/src/rtl/tpe_efifo_ram.sv",
    "build/tpe_top_eco4/src/rtl/tpe_efifo.sv",
    "build/tpe_top_eco4/src/rtl/tpe_link.sv",
    "build/tpe_top_eco4/src/rtl/tpe_rfifo.sv",
    "build/tpe_top_eco4/src/rtl/tpe_racc.sv",
    "build/tpe_top_eco4/src/rtl/tpe_top_regs.sv",
    "build/tpe_top_eco4/src/rtl/tpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 6.451,
      "target_ns": 6.451
    },
    {
      "port": "clk_link",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "tpe_top_tb",
    "files": [
      "build/tpe_top_eco4/src/tb/tpe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wrap",
      "+test=link_stall",
      "+test=order",
      "+test=racc",
      "+test=resets",
      "+test=ring",
      "+test=fifo_peak",
      "+test=skew_sat",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/tpe_top_eco4/src/model/tpe_model/top.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "tpe_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tpe_top/setup.tcl",
    "sdc": [
      "constraints/tpe_top_func.sdc"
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
