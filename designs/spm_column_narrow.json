{
  "top": "spm_column",
  "files": [
    "build/g900n/change/tree/rtl/spm_pkg.sv",
    "build/g900n/change/tree/rtl/spm_clock_gate.sv",
    "build/g900n/change/tree/rtl/spm_ingress_queue.sv",
    "build/g900n/change/tree/rtl/spm_egress_queue.sv",
    "build/g900n/change/tree/rtl/spm_disambiguation_queue.sv",
    "build/g900n/change/tree/rtl/spm_sram_256x32.sv",
    "build/g900n/change/tree/rtl/spm_bank_array.sv",
    "build/g900n/change/tree/rtl/spm_tag_table.sv",
    "build/g900n/change/tree/rtl/spm_tag_match.sv",
    "build/g900n/change/tree/rtl/spm_slice.sv",
    "build/g900n/change/tree/rtl/spm_sync.sv",
    "build/g900n/change/tree/rtl/spm_reset_sync.sv",
    "build/g900n/change/tree/rtl/spm_bypass_queue.sv",
    "build/g900n/change/tree/rtl/spm_port_in.sv",
    "build/g900n/change/tree/rtl/spm_crossbar.sv",
    "build/g900n/change/tree/rtl/spm_port_out.sv",
    "build/g900n/change/tree/rtl/spm_config.sv",
    "build/g900n/change/tree/rtl/spm_ring_node.sv",
    "build/g900n/change/tree/rtl/spm_column.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/g900n/change/tree/tb/spm_column_tb.sv"
    ],
    "inc": [
      "build/g900n/change/tree/tb"
    ],
    "data": [
      "build/g900n/change/tree/tests/cases"
    ],
    "defines": {
      "SPM_CASES": "\"build/g900n/change/tree/tests/cases\""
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
    ],
    "timescale": "1ns/100fs"
  },
  "spec": "doc/interface.rst",
  "model": "build/g900n/change/tree/model/spm_model.py",
  "macros": [
    "spm_slice",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spm_column/config.mk",
    "sdc": [
      "constraints/grade_900.sdc",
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
