{
  "top": "wfq_top",
  "files": [
    "build/eco_age/rtl/cell_clock_gate.sv",
    "build/eco_age/rtl/cell_sync2.sv",
    "build/eco_age/rtl/cell_reset_sync.sv",
    "build/eco_age/rtl/sram_desc_256x64.sv",
    "build/eco_age/rtl/sram_flow_128x64.sv",
    "build/eco_age/rtl/sram_bin_64x64.sv",
    "build/eco_age/rtl/wfq_multiply.sv",
    "build/eco_age/rtl/wfq_enqueue.sv",
    "build/eco_age/rtl/wfq_time.sv",
    "build/eco_age/rtl/wfq_append.sv",
    "build/eco_age/rtl/wfq_bin_level.sv",
    "build/eco_age/rtl/wfq_write_queue.sv",
    "build/eco_age/rtl/wfq_node_pool.sv",
    "build/eco_age/rtl/wfq_store.sv",
    "build/eco_age/rtl/wfq_migrate.sv",
    "build/eco_age/rtl/wfq_dequeue.sv",
    "build/eco_age/rtl/wfq_slice.sv",
    "build/eco_age/rtl/wfq_ingress_port.sv",
    "build/eco_age/rtl/wfq_crosspoint.sv",
    "build/eco_age/rtl/wfq_column_arbiter.sv",
    "build/eco_age/rtl/wfq_config_port.sv",
    "build/eco_age/rtl/wfq_counters.sv",
    "build/eco_age/rtl/wfq_ahb_core.sv",
    "build/eco_age/rtl/wfq_ahb_slave.sv",
    "build/eco_age/rtl/wfq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "wfq_tb",
    "files": [
      "build/eco_age/tb/wfq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_preload_level0.mem",
      "tests/cases/model_coarse_boundary.mem",
      "tests/cases/model_weight_share.mem"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=few_flow",
      "+test=stream",
      "+test=draining",
      "+test=fill",
      "+test=backlog",
      "+test=onebank",
      "+test=resets",
      "+test=both_resets",
      "+test=ahb",
      "+test=weights",
      "+test=model"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/wfq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "wfq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wfq_top/config.mk",
    "sdc": [
      "flow/wfq_top/wfq_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
