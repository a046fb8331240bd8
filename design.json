{
  "top": "bwc",
  "files": [
    "rtl/bwc_reset_sync.sv",
    "rtl/bwc_clock_gate.sv",
    "rtl/bwc_data_ram.sv",
    "rtl/bwc_tag_ram.sv",
    "rtl/bwc_window_ram.sv",
    "rtl/bwc_hash.sv",
    "rtl/bwc_handle_decode.sv",
    "rtl/bwc_window.sv",
    "rtl/bwc_sections.sv",
    "rtl/bwc_lines.sv",
    "rtl/bwc_probe.sv",
    "rtl/bwc_fetch.sv",
    "rtl/bwc_lane.sv",
    "rtl/bwc_fill.sv",
    "rtl/bwc_slice.sv",
    "rtl/bwc_deliver.sv",
    "rtl/bwc_out.sv",
    "rtl/bwc_csr.sv",
    "rtl/bwc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.05,
      "target_ns": 1.05
    },
    {
      "port": "lite_clk",
      "period_ns": 2.1,
      "target_ns": 2.1
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bwc_tb",
    "files": [
      "model/bwc_ref_pkg.sv",
      "tb/bwc_tb_memory.sv",
      "tb/bwc_tb_lite.sv",
      "tb/bwc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fill_rate",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=errors",
      "+test=protocol",
      "+test=pinned_set",
      "+test=bypass",
      "+test=fill_queue",
      "+test=sections",
      "+test=collisions",
      "+test=handles"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bwc_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "count": 8
    },
    {
      "name": "fakeregfile_32x46",
      "count": 2
    },
    {
      "name": "fakeregfile_64x64",
      "count": 1
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bwc/config.mk",
    "sdc": [
      "flow/constraints/bwc_clocks.sdc",
      "flow/constraints/bwc_func.sdc",
      "flow/constraints/bwc_io.sdc"
    ]
  },
  "goal": {
    "figure": "hit_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
