{
  "top": "rre",
  "files": [
    "rtl/rre_sync.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_sram_1p256x128.sv",
    "rtl/rre_sram_2p64x64.sv",
    "rtl/rre_reg_counter.sv",
    "rtl/rre_open_fifo.sv",
    "rtl/rre_reg_port.sv",
    "rtl/rre_ingress.sv",
    "rtl/rre_dispatch.sv",
    "rtl/rre_aligner.sv",
    "rtl/rre_checksum.sv",
    "rtl/rre_delay_line.sv",
    "rtl/rre_tail_carry.sv",
    "rtl/rre_write_former.sv",
    "rtl/rre_engine_fifo.sv",
    "rtl/rre_engine_compare.sv",
    "rtl/rre_engine_merge.sv",
    "rtl/rre_engine_entry.sv",
    "rtl/rre_engine.sv",
    "rtl/rre_completion_queue.sv",
    "rtl/rre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rre_tb",
    "files": [
      "rtl/models/fakeram_256x128.sv",
      "rtl/models/fakeregfile_64x64.sv",
      "tb/models/ICGx2_ASAP7_75t_L.sv",
      "tb/rre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misaligned",
      "+test=rates",
      "+test=exceptions",
      "+test=backpressure",
      "+test=core_reset",
      "+test=register_reset",
      "+test=reopen",
      "+test=queues",
      "+test=scan_mode",
      "+test=open_delay",
      "+test=short_fragments"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rre_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/rre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
