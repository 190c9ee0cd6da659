{
  "top": "llr_top",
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
    "rtl/llr_channel.sv",
    "rtl/sram_256x128.sv",
    "rtl/regfile_32x46.sv",
    "rtl/regfile_128x64.sv",
    "rtl/replay_bank.sv",
    "rtl/read_order.sv",
    "rtl/sched_port.sv",
    "rtl/llr_top.sv"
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
      "port": "rx_clk_8",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_9",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_10",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_11",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_12",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_13",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_14",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_15",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_16",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_17",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_18",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_19",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_20",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_21",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_22",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_23",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_24",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_25",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_26",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_27",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_28",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_29",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_30",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_31",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_32",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_33",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_34",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_35",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_36",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_37",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_38",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_39",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_40",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_41",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_42",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_43",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_44",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_45",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_46",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_47",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_48",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_49",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_50",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_51",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_52",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_53",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_54",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_55",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_56",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_57",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_58",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_59",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_60",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_61",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_62",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_63",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_7",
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
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_7",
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
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "llr_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llr_top.mk",
    "sdc": [
      "constraints/llr_top.func.sdc"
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
