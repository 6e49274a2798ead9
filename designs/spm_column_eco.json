{
  "top": "spm_column",
  "files": [
    "build/eco/tree/rtl/spm_pkg.sv",
    "build/eco/tree/rtl/spm_clock_gate.sv",
    "build/eco/tree/rtl/spm_ingress_queue.sv",
    "build/eco/tree/rtl/spm_egress_queue.sv",
    "build/eco/tree/rtl/spm_disambiguation_queue.sv",
    "build/eco/tree/rtl/spm_sram_256x32.sv",
    "build/eco/tree/rtl/spm_bank_array.sv",
    "build/eco/tree/rtl/spm_tag_table.sv",
    "build/eco/tree/rtl/spm_tag_match.sv",
    "build/eco/tree/rtl/spm_slice.sv",
    "build/eco/tree/rtl/spm_sync.sv",
    "build/eco/tree/rtl/spm_reset_sync.sv",
    "build/eco/tree/rtl/spm_bypass_queue.sv",
    "build/eco/tree/rtl/spm_port_in.sv",
    "build/eco/tree/rtl/spm_crossbar.sv",
    "build/eco/tree/rtl/spm_port_out.sv",
    "build/eco/tree/rtl/spm_config.sv",
    "build/eco/tree/rtl/spm_ring_node.sv",
    "build/eco/tree/rtl/spm_column.sv"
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
      "build/eco/tree/tb/spm_column_tb.sv"
    ],
    "inc": [
      "build/eco/tree/tb"
    ],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "defines": {
      "SPM_CASES": "\"build/eco/tree/tests/cases\""
    },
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
      "+test=south",
      "+test=mode3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tree/model/spm_model.py",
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
