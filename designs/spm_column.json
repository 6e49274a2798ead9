{
  "top": "spm_column",
  "files": [
    "rtl/spm_pkg.sv",
    "rtl/spm_clock_gate.sv",
    "rtl/spm_ingress_queue.sv",
    "rtl/spm_egress_queue.sv",
    "rtl/spm_disambiguation_queue.sv",
    "rtl/spm_sram_256x32.sv",
    "rtl/spm_bank_array.sv",
    "rtl/spm_tag_table.sv",
    "rtl/spm_tag_match.sv",
    "rtl/spm_slice.sv",
    "rtl/spm_sync.sv",
    "rtl/spm_reset_sync.sv",
    "rtl/spm_bypass_queue.sv",
    "rtl/spm_port_in.sv",
    "rtl/spm_crossbar.sv",
    "rtl/spm_port_out.sv",
    "rtl/spm_config.sv",
    "rtl/spm_ring_node.sv",
    "rtl/spm_column.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "spm_column_tb",
    "files": [
      "tb/spm_column_tb.sv"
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
      "+test=latency",
      "+test=mixed",
      "+test=random",
      "+test=ordering",
      "+test=tags",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=south"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spm_model.py",
  "macros": [
    "spm_slice",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spm_column/config.mk",
    "sdc": [
      "constraints/grade_800.sdc",
      "constraints/spm_column.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mem_tokens_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
