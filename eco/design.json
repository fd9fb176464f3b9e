{
  "top": "merbabu_pcc",
  "files": [
    "build/merbabu_pcc_eco/src/rtl/pcc_gray.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_sync.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_reset_sync.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_clock_mux.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_clock_gate.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_sram_bank.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_sram_code.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_lane_rx.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_lane_read.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_merge.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_expand.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_weight.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_bank.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_peak.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_output_fifo.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_skid_buffer.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_readout.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_ring_node.sv",
    "build/merbabu_pcc_eco/src/rtl/pcc_registers.sv",
    "build/merbabu_pcc_eco/src/rtl/merbabu_pcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane_clk0",
      "period_ns": 31.99,
      "target_ns": 31.99
    },
    {
      "port": "lane_clk1",
      "period_ns": 31.99,
      "target_ns": 31.99
    },
    {
      "port": "lane_clk2",
      "period_ns": 31.99,
      "target_ns": 31.99
    },
    {
      "port": "lane_clk3",
      "period_ns": 31.99,
      "target_ns": 31.99
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "scan_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "merbabu_pcc_tb",
    "files": [
      "build/merbabu_pcc_eco/src/model/pcc_model.sv",
      "build/merbabu_pcc_eco/src/tb/merbabu_pcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ppm_skew",
      "+test=forwarding",
      "+test=resets_lane",
      "+test=resets_core",
      "+test=backpressure",
      "+test=marker_faults",
      "+test=skew_beyond",
      "+test=registers",
      "+test=startup",
      "+test=overflow",
      "+test=lane_hang"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/merbabu_pcc_eco/src/model/pcc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "words_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}