{
  "top": "tpe_top",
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
    "rtl/tpe_part.sv",
    "rtl/tpe_top_tsc.sv",
    "rtl/tpe_sync_pipe.sv",
    "rtl/tpe_inq.sv",
    "rtl/tpe_mrg.sv",
    "rtl/tpe_skew.sv",
    "rtl/tpe_efifo_ram.sv",
    "rtl/tpe_efifo.sv",
    "rtl/tpe_link.sv",
    "rtl/tpe_rfifo.sv",
    "rtl/tpe_racc.sv",
    "rtl/tpe_top_regs.sv",
    "rtl/tpe_top.sv"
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
      "tb/tpe_top_tb.sv"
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
      "+test=ring"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tpe_model/top.py",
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
