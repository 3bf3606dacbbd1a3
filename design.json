{
  "top": "shuf",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p0_rx_clk0",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p0_rx_clk1",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p0_rx_clk2",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p0_rx_clk3",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p1_rx_clk0",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p1_rx_clk1",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p1_rx_clk2",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p1_rx_clk3",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p2_rx_clk0",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p2_rx_clk1",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p2_rx_clk2",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p2_rx_clk3",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p3_rx_clk0",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p3_rx_clk1",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p3_rx_clk2",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p3_rx_clk3",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p4_rx_clk0",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p4_rx_clk1",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p4_rx_clk2",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p4_rx_clk3",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p5_rx_clk0",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p5_rx_clk1",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p5_rx_clk2",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p5_rx_clk3",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p6_rx_clk0",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p6_rx_clk1",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p6_rx_clk2",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p6_rx_clk3",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p7_rx_clk0",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p7_rx_clk1",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p7_rx_clk2",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p7_rx_clk3",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p0_tx_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p1_tx_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p2_tx_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p3_tx_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p4_tx_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p5_tx_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p6_tx_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "p7_tx_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "ring_clk",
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
      "port": "p0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_tx_rst_n",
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
    "top": "shuf_tb",
    "files": [
      "tb/shuf_tb.v",
      "tb/shuf_tb_link.v",
      "tb/shuf_tb_ring.v",
      "tb/shuf_tb_score.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=repeats",
      "+test=backpressure",
      "+test=local",
      "+test=streams",
      "+test=reset_each",
      "+test=reset_all",
      "+test=reset_full",
      "+test=crc",
      "+test=ring",
      "+test=filter",
      "+test=filter +lose_two=5",
      "+test=status_epochs",
      "+test=restart_full",
      "+test=reset_credit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tests/refmodel.py",
  "macros": [
    "fakeram_256x128",
    "shuf_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shuf/config.mk",
    "sdc": [
      "constraints/shuf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_final_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
