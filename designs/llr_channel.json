{
  "top": "llr_channel",
  "files": [
    "rtl/llr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_lane.sv",
    "rtl/lane_deskew.sv",
    "rtl/frame_checker.sv",
    "rtl/sequence_tracker.sv",
    "rtl/tx_framer.sv",
    "rtl/tx_fifo.sv",
    "rtl/ring_node.sv",
    "rtl/llr_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_7",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "llr_tb",
    "files": [
      "rtl/sram_256x128.sv",
      "rtl/regfile_32x46.sv",
      "rtl/regfile_128x64.sv",
      "rtl/replay_bank.sv",
      "rtl/read_order.sv",
      "rtl/sched_port.sv",
      "rtl/llr_top.sv",
      "tb/llr_tb_pkg.sv",
      "tb/llr_ref_model.sv",
      "tb/link_partner.sv",
      "tb/scheduler_agent.sv",
      "tb/ring_agent.sv",
      "tb/llr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_channel_0",
    "plusargs": [
      "+test=workload",
      "+test=crc_errors",
      "+test=window",
      "+test=timeout",
      "+test=skew",
      "+test=tags",
      "+test=ring",
      "+test=core_reset",
      "+test=rx_reset",
      "+test=tx_reset",
      "+test=retrain",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/llr_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/llr_channel.mk",
    "sdc": [
      "constraints/llr_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
