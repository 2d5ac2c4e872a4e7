{
  "top": "mcf_top",
  "files": [
    "rtl/mcf_pkg.sv",
    "rtl/cache/mcf_cache_pkg.sv",
    "rtl/top/mcf_top_pkg.sv",
    "rtl/common/mcf_clock_gate.sv",
    "rtl/common/mcf_sync.sv",
    "rtl/common/mcf_reset_sync.sv",
    "rtl/common/mcf_reset_flag.sv",
    "rtl/cache/mcf_tag_ram.sv",
    "rtl/cache/mcf_queue_ram.sv",
    "rtl/cache/mcf_line_ram.sv",
    "rtl/cache/mcf_cache_locks.sv",
    "rtl/cache/mcf_cache_release.sv",
    "rtl/cache/mcf_cache_queue.sv",
    "rtl/cache/mcf_cache_lookup.sv",
    "rtl/cache/mcf_cache_miss.sv",
    "rtl/cache/mcf_cache_fill.sv",
    "rtl/cache/mcf_cache_align_row.sv",
    "rtl/cache/mcf_cache_align.sv",
    "rtl/cache/mcf_cache_read.sv",
    "rtl/mcf_cache.sv",
    "rtl/filter/mcf_filter_compress.sv",
    "rtl/filter/mcf_filter_taps.sv",
    "rtl/filter/mcf_filter_horizontal.sv",
    "rtl/filter/mcf_filter_store.sv",
    "rtl/filter/mcf_filter_vertical.sv",
    "rtl/filter/mcf_filter_control.sv",
    "rtl/mcf_filter.sv",
    "rtl/top/mcf_base_ram.sv",
    "rtl/top/mcf_top_fifo.sv",
    "rtl/top/mcf_top_ingress.sv",
    "rtl/top/mcf_top_scheduler.sv",
    "rtl/top/mcf_top_axi_master.sv",
    "rtl/top/mcf_top_crossbar.sv",
    "rtl/top/mcf_top_egress.sv",
    "rtl/top/mcf_top_reg_port.sv",
    "rtl/top/mcf_top_registers.sv",
    "rtl/mcf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0417,
      "target_ns": 1.0417
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "mcf_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=rates",
      "+test=edges",
      "+test=backpressure",
      "+test=axi_order",
      "+test=registers",
      "+test=base_write",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mcf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_32x46",
    "fakeram7_256x32",
    "mcf_cache",
    "mcf_filter"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mcf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
