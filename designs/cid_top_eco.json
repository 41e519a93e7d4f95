{
  "top": "cid_top",
  "files": [
    "build/eco/src/rtl/cid_pkg.sv",
    "build/eco/src/rtl/cid_clkgate.sv",
    "build/eco/src/rtl/cid_clkmux.sv",
    "build/eco/src/rtl/cid_sync.sv",
    "build/eco/src/rtl/cid_rstsync.sv",
    "build/eco/src/rtl/cid_sram_2p.sv",
    "build/eco/src/rtl/cid_sram_1p.sv",
    "build/eco/src/rtl/slice_input.sv",
    "build/eco/src/rtl/slice_nco.sv",
    "build/eco/src/rtl/slice_derotate.sv",
    "build/eco/src/rtl/slice_code.sv",
    "build/eco/src/rtl/slice_lane.sv",
    "build/eco/src/rtl/slice_dump.sv",
    "build/eco/src/rtl/slice_ring.sv",
    "build/eco/src/rtl/cid_slice.sv",
    "build/eco/src/rtl/cid_ingress.sv",
    "build/eco/src/rtl/cid_seq.sv",
    "build/eco/src/rtl/cid_xbar.sv",
    "build/eco/src/rtl/cid_bank.sv",
    "build/eco/src/rtl/cid_peak.sv",
    "build/eco/src/rtl/cid_despread.sv",
    "build/eco/src/rtl/cid_viterbi.sv",
    "build/eco/src/rtl/cid_bch.sv",
    "build/eco/src/rtl/cid_result.sv",
    "build/eco/src/rtl/top_ring.sv",
    "build/eco/src/rtl/cid_top.sv"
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
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "files": [
      "build/eco/src/tb/cid_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=switch_worst +cases=build/eco/src/tests/cases",
      "+test=core_reset +cases=build/eco/src/tests/cases",
      "+test=ring_reset +cases=build/eco/src/tests/cases",
      "+test=stalls +cases=build/eco/src/tests/cases",
      "+test=flags +cases=build/eco/src/tests/cases",
      "+test=short_passes +cases=build/eco/src/tests/cases",
      "+test=full_scale +cases=build/eco/src/tests/cases",
      "+test=config +cases=build/eco/src/tests/cases",
      "+test=errors +cases=build/eco/src/tests/cases",
      "+test=inverted +cases=build/eco/src/tests/cases",
      "+test=test_clock +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cid_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "cid_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cid_top/config.mk",
    "sdc": [
      "constraints/cid_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "switch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MC2-BRAM: Memory-Centric Compute BRAM for FPGA PIM"
    ]
  }
}
