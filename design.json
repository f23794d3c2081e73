{
  "top": "smr_chip",
  "files": [
    "rtl/smr_pkg.sv",
    "rtl/smr_clock_gate.sv",
    "rtl/smr_clock_mux.sv",
    "rtl/smr_clock_reset.sv",
    "rtl/smr_code_gen_l1.sv",
    "rtl/smr_code_gen_l2.sv",
    "rtl/smr_code_gen_l5.sv",
    "rtl/smr_cordic_atan.sv",
    "rtl/smr_corr_channel.sv",
    "rtl/smr_corr_engine.sv",
    "rtl/smr_corr_wipeoff.sv",
    "rtl/smr_host_writer.sv",
    "rtl/smr_index_chain.sv",
    "rtl/smr_index_divider.sv",
    "rtl/smr_index_engine.sv",
    "rtl/smr_index_result.sv",
    "rtl/smr_loop_divider.sv",
    "rtl/smr_loop_engine.sv",
    "rtl/smr_loop_multiplier.sv",
    "rtl/smr_mbist.sv",
    "rtl/smr_mbist_collar.sv",
    "rtl/smr_regs.sv",
    "rtl/smr_reset_sync.sv",
    "rtl/smr_sample_fifo.sv",
    "rtl/smr_spi_bus.sv",
    "rtl/smr_spi_frame.sv",
    "rtl/smr_spi_slave.sv",
    "rtl/smr_sram_256x64.sv",
    "rtl/smr_sram_512x32.sv",
    "rtl/smr_sram_64x64.sv",
    "rtl/smr_sync.sv",
    "rtl/smr_core.sv",
    "rtl/smr_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "smp_clk",
      "period_ns": 61.09,
      "target_ns": 61.09
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "smr_tb",
    "files": [
      "tb/smr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=resets",
      "+test=resets +quick +verilator+rand+reset+2",
      "+test=mbist",
      "+test=workload",
      "+test=correlation",
      "+test=tracking",
      "+test=fade",
      "+test=aiding",
      "+test=index",
      "+test=buffers",
      "+test=order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smr_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "smr_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/smr_core/settings.tcl",
    "sdc": [
      "flow/sdc/smr_chip.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IS-GPS-200",
      "IS-GPS-705"
    ]
  }
}
