{
  "top": "spm_slice",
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
    "build/g900n/change/tree/rtl/spm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spm_column_tb",
    "files": [
      "build/g900n/change/tree/rtl/spm_pkg.sv",
      "build/g900n/change/tree/rtl/spm_sync.sv",
      "build/g900n/change/tree/rtl/spm_reset_sync.sv",
      "build/g900n/change/tree/rtl/spm_bypass_queue.sv",
      "build/g900n/change/tree/rtl/spm_port_in.sv",
      "build/g900n/change/tree/rtl/spm_crossbar.sv",
      "build/g900n/change/tree/rtl/spm_port_out.sv",
      "build/g900n/change/tree/rtl/spm_config.sv",
      "build/g900n/change/tree/rtl/spm_ring_node.sv",
      "build/g900n/change/tree/rtl/spm_column.sv",
      "build/g900n/change/tree/tb/spm_column_tb.sv"
    ],
    "inc": [
      "build/g900n/change/tree/tb"
    ],
    "data": [
      "build/g900n/change/tree/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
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
    "defines": {
      "SPM_CASES": "\"build/g900n/change/tree/tests/cases\""
    },
    "timescale": "1ns/100fs"
  },
  "spec": "doc/interface.rst",
  "model": "build/g900n/change/tree/model/spm_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spm_slice/config.mk",
    "sdc": [
      "constraints/grade_900.sdc",
      "constraints/spm_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
