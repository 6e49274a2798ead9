{
  "top": "spm_slice",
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
    "rtl/spm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "rtl/spm_pkg.sv",
      "rtl/spm_sync.sv",
      "rtl/spm_reset_sync.sv",
      "rtl/spm_bypass_queue.sv",
      "rtl/spm_port_in.sv",
      "rtl/spm_crossbar.sv",
      "rtl/spm_port_out.sv",
      "rtl/spm_config.sv",
      "rtl/spm_ring_node.sv",
      "rtl/spm_column.sv",
      "tb/spm_column_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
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
      "+test=south"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spm_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spm_slice/config.mk",
    "sdc": [
      "constraints/grade_800.sdc",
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
