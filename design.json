{
  "top": "oyapock_lad",
  "files": [
    "rtl/lad_sync.sv",
    "rtl/lad_reset_sync.sv",
    "rtl/lad_clock_gate.sv",
    "rtl/lad_elastic_buffer.sv",
    "rtl/lad_block_lock.sv",
    "rtl/lad_am_lock.sv",
    "rtl/lad_deskew.sv",
    "rtl/lad_descrambler.sv",
    "rtl/lad_decoder.sv",
    "rtl/lad_header_parser.sv",
    "rtl/lad_flow_hash.sv",
    "rtl/lad_hold_pipeline.sv",
    "rtl/lad_spill_request.sv",
    "rtl/lad_port_regs.sv",
    "rtl/lad_port.sv",
    "rtl/lad_sram_256x64.sv",
    "rtl/lad_sram_128x64.sv",
    "rtl/lad_timer.sv",
    "rtl/lad_member_map.sv",
    "rtl/lad_port_slice.sv",
    "rtl/lad_rate_check.sv",
    "rtl/lad_flowlet_engine.sv",
    "rtl/lad_flowlet_table.sv",
    "rtl/lad_lookup_xbar.sv",
    "rtl/lad_csr.sv",
    "rtl/lad_clock_divider.sv",
    "rtl/lad_pass_through.sv",
    "rtl/oyapock_lad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "pbuf_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p0_lane0_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p0_lane1_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p0_lane2_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p0_lane3_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p1_lane0_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p1_lane1_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p1_lane2_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p1_lane3_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p2_lane0_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p2_lane1_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p2_lane2_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p2_lane3_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p3_lane0_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p3_lane1_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p3_lane2_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p3_lane3_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p4_lane0_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p4_lane1_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p4_lane2_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p4_lane3_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p5_lane0_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p5_lane1_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p5_lane2_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p5_lane3_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p6_lane0_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p6_lane1_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p6_lane2_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p6_lane3_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p7_lane0_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p7_lane1_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p7_lane2_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "p7_lane3_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oyapock_lad_tb",
    "files": [
      "tb/lad_lane_source.sv",
      "tb/oyapock_axi_master.sv",
      "tb/oyapock_scoreboard.sv",
      "tb/oyapock_spill_model.sv",
      "tb/oyapock_pass_through_check.sv",
      "tb/oyapock_lad_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phase",
      "+test=line_rate",
      "+test=word",
      "+test=groups",
      "+test=spill",
      "+test=member",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=all_resets",
      "+test=egress",
      "+test=ppm"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lad_lookup.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "lad_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oyapock_lad/config.mk",
    "sdc": [
      "constraints/oyapock_lad_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
