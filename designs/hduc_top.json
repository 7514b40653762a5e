{
  "top": "hduc_top",
  "files": [
    "rtl/common/*.v",
    "rtl/antenna/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.233,
      "target_ns": 7.233
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hduc_tb",
    "files": [
      "tb/hduc_model.sv",
      "tb/hduc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": {
      "workload": "+test=workload",
      "handover+timebase": "+test=handover,timebase,handover_commands,long_every",
      "chains": "+test=chains",
      "ingress+underrun_long": "+test=ingress,discard_race,underrun_long",
      "regs+errors": "+test=regs,errors,write_order",
      "reset_core+reset_ring+reset_inflight+reset_stream": "+test=reset_core,reset_ring,reset_inflight,reset_stream",
      "reset_sweep": "+test=reset_sweep",
      "coef": "+test=coef,coef_bank",
      "requests": "+test=requests,fifo_full",
      "ring_cut": "+test=ring_cut",
      "drop_saturation": "+test=drop_saturation",
      "same_tag+retype_race": "+test=same_tag,retype_race"
    }
  },
  "spec": "doc/plan.rst",
  "model": "tb/hduc_model.sv",
  "macros": [
    "hduc_antenna",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hduc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_cycles_per_sample",
    "claimed": 9.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
