{
  "top": "wmr_engine",
  "files": [
    "rtl/wmr_fifo.sv",
    "rtl/wmr_clock_gate.sv",
    "rtl/wmr_arbiter.sv",
    "rtl/wmr_context.sv",
    "rtl/wmr_hub.sv",
    "rtl/wmr_popcount.sv",
    "rtl/wmr_bank_memory.sv",
    "rtl/wmr_bank_pipe.sv",
    "rtl/wmr_admission.sv",
    "rtl/wmr_result_port.sv",
    "rtl/wmr_load_path.sv",
    "rtl/wmr_tile_registers.sv",
    "rtl/wmr_tile.sv",
    "rtl/wmr_sync2.sv",
    "rtl/wmr_reset_sync.sv",
    "rtl/wmr_hop.sv",
    "rtl/wmr_skid_buffer.sv",
    "rtl/wmr_dispatcher.sv",
    "rtl/wmr_spine_queue.sv",
    "rtl/wmr_result_fifo.sv",
    "rtl/wmr_collector.sv",
    "rtl/wmr_loader.sv",
    "rtl/wmr_ring_entry.sv",
    "rtl/wmr_ring_node.sv",
    "rtl/wmr_top_registers.sv",
    "rtl/wmr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "wmr_tb",
    "files": [
      "tb/wmr_shard_pkg.sv",
      "tb/wmr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=edges +seed=2",
      "+test=errors +seed=3",
      "+test=stalls +seed=4",
      "+test=loads +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=both_resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=ring_core_reset +seed=9",
      "+test=reset_ready +seed=10",
      "+test=registers +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/wmr_tile_model.cpp",
  "macros": [
    "wmr_tile",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine.mk",
    "sdc": [
      "constraints/wmr_engine.sdc"
    ]
  },
  "goal": {
    "figure": "tile_step_share",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
