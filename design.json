{
  "top": "mansard_ahci",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/crossing_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inv.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/link_rx.sv",
    "rtl/link_ctrl.sv",
    "rtl/rx_buffer.sv",
    "rtl/tx_buffer.sv",
    "rtl/port_link.sv",
    "rtl/transport.sv",
    "rtl/tag_ctx.sv",
    "rtl/prd_walker.sv",
    "rtl/port_regs.sv",
    "rtl/sata_port.sv",
    "rtl/hba_regs.sv",
    "rtl/cmd_engine.sv",
    "rtl/realigner.sv",
    "rtl/axi_master.sv",
    "rtl/mansard_ahci.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_txclk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "p0_rxclk",
      "period_ns": 6.664,
      "target_ns": 6.664
    },
    {
      "port": "p1_rxclk",
      "period_ns": 6.664,
      "target_ns": 6.664
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "txclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rxclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rxclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mansard_ahci_tb",
    "files": [
      "model/sata_model_pkg.sv",
      "model/ahci_model_pkg.sv",
      "tb/register_port_if.sv",
      "tb/bench_pkg.sv",
      "tb/axi_memory.sv",
      "tb/sata_device.sv",
      "tb/mansard_ahci_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=commands",
      "+test=errors",
      "+test=ordering",
      "+test=resets",
      "+test=reset_offsets",
      "+test=test_mode",
      "+test=overflow",
      "+test=sclo",
      "+test=ofs_same_cycle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ahci_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
