{
  "top": "lfe_slice",
  "files": [
    "rtl/lfe_pkg.sv",
    "rtl/lfe_clock_gate.sv",
    "rtl/lfe_ram_256x128.sv",
    "rtl/lfe_ram_128x64.sv",
    "rtl/lfe_sync.sv",
    "rtl/lfe_reset_sync.sv",
    "rtl/lfe_slice.sv",
    "rtl/lfe_slice_bank.sv",
    "rtl/lfe_slice_dequeue.sv",
    "rtl/lfe_slice_list.sv",
    "rtl/lfe_slice_order.sv",
    "rtl/lfe_slice_plan.sv",
    "rtl/lfe_slice_port.sv",
    "rtl/lfe_slice_read.sv",
    "rtl/lfe_slice_return.sv",
    "rtl/lfe_slice_sweep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "lfe_tb",
    "files": [
      "rtl/lfe_route_map.sv",
      "rtl/lfe_route_map_banks.sv",
      "rtl/lfe_route_map_first.sv",
      "rtl/lfe_route_map_loads.sv",
      "rtl/lfe_route_map_planner.sv",
      "rtl/lfe_route_map_select.sv",
      "rtl/lfe_route_map_table.sv",
      "rtl/lfe_top.sv",
      "rtl/lfe_top_ahb.sv",
      "rtl/lfe_top_link_capture.sv",
      "rtl/lfe_top_link_state.sv",
      "rtl/lfe_top_load.sv",
      "rtl/lfe_top_sequencer.sv",
      "rtl/lfe_top_stranded.sv",
      "model/lfe_model_pkg.sv",
      "tb/lfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
  "model": "model/lfe_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lfe_slice/config.mk",
    "sdc": [
      "constraints/lfe_slice.func.sdc"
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
