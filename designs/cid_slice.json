{
  "top": "cid_slice",
  "files": [
    "rtl/cid_pkg.sv",
    "rtl/cid_clkgate.sv",
    "rtl/slice_input.sv",
    "rtl/slice_nco.sv",
    "rtl/slice_derotate.sv",
    "rtl/slice_code.sv",
    "rtl/slice_lane.sv",
    "rtl/slice_dump.sv",
    "rtl/slice_ring.sv",
    "rtl/cid_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.41,
      "target_ns": 7.41
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "cid_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/cid_clkmux.sv",
      "rtl/cid_sync.sv",
      "rtl/cid_rstsync.sv",
      "rtl/cid_sram_2p.sv",
      "rtl/cid_sram_1p.sv",
      "rtl/cid_ingress.sv",
      "rtl/cid_seq.sv",
      "rtl/cid_xbar.sv",
      "rtl/cid_bank.sv",
      "rtl/cid_peak.sv",
      "rtl/cid_despread.sv",
      "rtl/cid_viterbi.sv",
      "rtl/cid_bch.sv",
      "rtl/cid_result.sv",
      "rtl/top_ring.sv",
      "rtl/cid_top.sv",
      "tb/cid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=switch_worst",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=stalls",
      "+test=flags",
      "+test=short_passes",
      "+test=full_scale",
      "+test=config",
      "+test=errors",
      "+test=inverted",
      "+test=test_clock"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cid_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cid_slice/config.mk",
    "sdc": [
      "constraints/cid_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MC2-BRAM: Memory-Centric Compute BRAM for FPGA PIM"
    ]
  }
}