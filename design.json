{
  "top": "lazulite_edm",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/regfile_128x64.sv",
    "rtl/router_in.sv",
    "rtl/expert_map.sv",
    "rtl/index_lane.sv",
    "rtl/index_buffer.sv",
    "rtl/slot_scan.sv",
    "rtl/layout_tx.sv",
    "rtl/descriptor_queue.sv",
    "rtl/assign_pass.sv",
    "rtl/row_fetch.sv",
    "rtl/row_staging.sv",
    "rtl/link_tx.sv",
    "rtl/link_rx.sv",
    "rtl/return_buffer.sv",
    "rtl/return_fifo.sv",
    "rtl/writeback.sv",
    "rtl/scoreboard.sv",
    "rtl/regs.sv",
    "rtl/cfg_port.sv",
    "rtl/lazulite_edm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lazulite_edm_tb",
    "files": [
      "tb/lazulite_bench_if.sv",
      "model/lazulite_model_pkg.sv",
      "tb/lazulite_bench_pkg.sv",
      "tb/lazulite_software.sv",
      "tb/router_source.sv",
      "tb/axi_memory.sv",
      "tb/link_controller.sv",
      "tb/release_sink.sv",
      "tb/register_master.sv",
      "tb/lazulite_edm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=backpressure +seed=1",
      "+test=sizes",
      "+test=collisions",
      "+test=errors",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lazulite_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_count_tokens_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
