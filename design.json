{
  "top": "chambal_iecc",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/queue_fifo.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_check_data.sv",
    "rtl/sram_check_parity.sv",
    "rtl/sram_tag.sv",
    "rtl/sram_merge_data.sv",
    "rtl/sram_byte_enable.sv",
    "rtl/secded_encoder.sv",
    "rtl/secded_syndrome.sv",
    "rtl/secded_correct.sv",
    "rtl/addr_translator.sv",
    "rtl/lockstep_core.sv",
    "rtl/lockstep_compare.sv",
    "rtl/safety_unit.sv",
    "rtl/axi_if.sv",
    "rtl/sched_if.sv",
    "rtl/write_path.sv",
    "rtl/read_path.sv",
    "rtl/check_cache.sv",
    "rtl/merge_tracker.sv",
    "rtl/chambal_iecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chambal_iecc_tb",
    "files": [
      "tb/iecc_ref_pkg.sv",
      "tb/iecc_sched_model.sv",
      "tb/chambal_iecc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=latency",
      "+test=lockstep",
      "+test=stream",
      "+test=errors",
      "+test=safety",
      "+test=resets",
      "+test=ordering",
      "+test=models",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/iecc_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "fakeram7_64x256",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
