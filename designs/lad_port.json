{
  "top": "lad_port",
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
    "rtl/lad_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "lane0_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "lane1_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "lane2_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "lane3_clk",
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
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lad_port_tb",
    "files": [
      "tb/lad_lane_source.sv",
      "tb/lad_port_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm",
      "+test=parse +port=3",
      "+test=parse +port=6 +seed=2",
      "+test=lane_reset +port=4",
      "+test=core_reset +port=1",
      "+test=lock_loss +port=2",
      "+test=spill +port=5",
      "+test=egress_stall +port=6",
      "+test=regs +port=7",
      "+test=skew +port=3",
      "+test=realign +port=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lad_pcs.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lad_port/config.mk",
    "sdc": [
      "constraints/lad_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
