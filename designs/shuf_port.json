{
  "top": "shuf_port",
  "files": [
    "rtl/shuf_port.v",
    "rtl/shuf_crc32_d64.v",
    "rtl/shuf_crc8_d56.v",
    "rtl/shuf_port_link.v",
    "rtl/shuf_port_rx.v",
    "rtl/shuf_port_rx_align.v",
    "rtl/shuf_port_rx_credit.v",
    "rtl/shuf_port_rx_decode.v",
    "rtl/shuf_port_rx_deskew.v",
    "rtl/shuf_port_rx_lane.v",
    "rtl/shuf_port_tx.v",
    "rtl/shuf_port_tx_framer.v",
    "rtl/shuf_port_tx_gearbox.v",
    "rtl/shuf_port_tx_queue.v",
    "rtl/shuf_port_tx_scrambler.v",
    "rtl/shuf_port_tx_stripe.v",
    "rtl/shuf_sync_bit.v",
    "rtl/shuf_sync_gray.v",
    "rtl/shuf_sync_reset.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "tx_clk",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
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
    }
  ],
  "bench": {
    "top": "shuf_tb",
    "files": [
      "rtl/shuf.v",
      "rtl/shuf_egress.v",
      "rtl/shuf_final.v",
      "rtl/shuf_fset.v",
      "rtl/shuf_fset_bank.v",
      "rtl/shuf_hash.v",
      "rtl/shuf_ingress.v",
      "rtl/shuf_local_set.v",
      "rtl/shuf_merge.v",
      "rtl/shuf_merge_local.v",
      "rtl/shuf_regs.v",
      "rtl/shuf_reset.v",
      "rtl/shuf_ring_node.v",
      "rtl/shuf_router.v",
      "rtl/shuf_rxbuf.v",
      "rtl/shuf_rxbuf_link.v",
      "rtl/shuf_txbuf.v",
      "rtl/sram_256x128.v",
      "tb/shuf_tb.v",
      "tb/shuf_tb_link.v",
      "tb/shuf_tb_ring.v",
      "tb/shuf_tb_score.v"
    ],
    "inc": [],
    "instance": "dut.u_port0",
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
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/shuf_port/config.mk",
    "sdc": [
      "constraints/shuf_port_func.sdc"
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
