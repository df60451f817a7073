{
  "top": "lfe_top",
  "files": [
    "build/eco/rtl/lfe_pkg.sv",
    "build/eco/rtl/lfe_clock_gate.sv",
    "build/eco/rtl/lfe_ram_256x128.sv",
    "build/eco/rtl/lfe_ram_128x64.sv",
    "build/eco/rtl/lfe_sync.sv",
    "build/eco/rtl/lfe_reset_sync.sv",
    "build/eco/rtl/lfe_slice.sv",
    "build/eco/rtl/lfe_slice_bank.sv",
    "build/eco/rtl/lfe_slice_dequeue.sv",
    "build/eco/rtl/lfe_slice_list.sv",
    "build/eco/rtl/lfe_slice_order.sv",
    "build/eco/rtl/lfe_slice_plan.sv",
    "build/eco/rtl/lfe_slice_port.sv",
    "build/eco/rtl/lfe_slice_read.sv",
    "build/eco/rtl/lfe_slice_return.sv",
    "build/eco/rtl/lfe_slice_sweep.sv",
    "build/eco/rtl/lfe_route_map.sv",
    "build/eco/rtl/lfe_route_map_banks.sv",
    "build/eco/rtl/lfe_route_map_first.sv",
    "build/eco/rtl/lfe_route_map_loads.sv",
    "build/eco/rtl/lfe_route_map_planner.sv",
    "build/eco/rtl/lfe_route_map_select.sv",
    "build/eco/rtl/lfe_route_map_table.sv",
    "build/eco/rtl/lfe_top.sv",
    "build/eco/rtl/lfe_top_ahb.sv",
    "build/eco/rtl/lfe_top_link_capture.sv",
    "build/eco/rtl/lfe_top_link_state.sv",
    "build/eco/rtl/lfe_top_load.sv",
    "build/eco/rtl/lfe_top_sequencer.sv",
    "build/eco/rtl/lfe_top_stranded.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lfe_tb",
    "files": [
      "build/eco/model/lfe_model_pkg.sv",
      "build/eco/tb/lfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fabric_reset",
      "+test=ref_reset",
      "+test=enable_down",
      "+test=deq_collide",
      "+test=list_full",
      "+test=enq_window",
      "+test=stranded",
      "+test=multi_plan",
      "+test=ahb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/lfe_model_pkg.sv",
  "macros": [
    "lfe_slice",
    "lfe_route_map",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lfe_top/config.mk",
    "sdc": [
      "constraints/lfe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_failover_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
