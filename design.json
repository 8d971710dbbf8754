{
  "top": "sbe_engine",
  "files": [
    "rtl/sbe_pkg.sv",
    "rtl/sbe_clock_gate.sv",
    "rtl/sbe_sync.sv",
    "rtl/sbe_reset_sync.sv",
    "rtl/sbe_sram_256x64.sv",
    "rtl/sbe_sram_64x28.sv",
    "rtl/sbe_tile_ctrl.sv",
    "rtl/sbe_coupling_mem.sv",
    "rtl/sbe_sign_store.sv",
    "rtl/sbe_field_tree.sv",
    "rtl/sbe_field_acc.sv",
    "rtl/sbe_update.sv",
    "rtl/sbe_ring_node.sv",
    "rtl/sbe_tile.sv",
    "rtl/sbe_ahb_regs.sv",
    "rtl/sbe_cdc.sv",
    "rtl/sbe_sched.sv",
    "rtl/sbe_loader.sv",
    "rtl/sbe_energy.sv",
    "rtl/sbe_result.sv",
    "rtl/sbe_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sbe_engine_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram7_64x28.sv",
      "model/sbe_ref_pkg.sv",
      "tb/sbe_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=known_optimum",
      "+test=resets",
      "+test=reset_edges",
      "+test=backpressure",
      "+test=frames",
      "+test=boundary",
      "+test=boundary_flip",
      "+test=config_race",
      "+test=start_interlock",
      "+test=neg8",
      "+test=interface_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sbe_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "sbe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sbe_engine/setup.tcl",
    "sdc": [
      "constraints/sbe_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_step",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
