{
  "top": "smr6_core",
  "files": [
    "build/smr6_mend/src/rtl/smr_pkg.sv",
    "build/smr6_mend/src/rtl/smr_clock_gate.sv",
    "build/smr6_mend/src/rtl/smr_clock_mux.sv",
    "build/smr6_mend/src/rtl/smr_clock_reset.sv",
    "build/smr6_mend/src/rtl/smr_code_gen_l1.sv",
    "build/smr6_mend/src/rtl/smr_code_gen_l2.sv",
    "build/smr6_mend/src/rtl/smr_code_gen_l5.sv",
    "build/smr6_mend/src/rtl/smr_cordic_atan.sv",
    "build/smr6_mend/src/rtl/smr_corr_channel.sv",
    "build/smr6_mend/src/rtl/smr_corr_engine.sv",
    "build/smr6_mend/src/rtl/smr_corr_wipeoff.sv",
    "build/smr6_mend/src/rtl/smr_host_writer.sv",
    "build/smr6_mend/src/rtl/smr_index_chain.sv",
    "build/smr6_mend/src/rtl/smr_index_divider.sv",
    "build/smr6_mend/src/rtl/smr_index_engine.sv",
    "build/smr6_mend/src/rtl/smr_index_result.sv",
    "build/smr6_mend/src/rtl/smr_loop_divider.sv",
    "build/smr6_mend/src/rtl/smr_loop_engine.sv",
    "build/smr6_mend/src/rtl/smr_loop_multiplier.sv",
    "build/smr6_mend/src/rtl/smr_mbist.sv",
    "build/smr6_mend/src/rtl/smr_mbist_collar.sv",
    "build/smr6_mend/src/rtl/smr_regs.sv",
    "build/smr6_mend/src/rtl/smr_reset_sync.sv",
    "build/smr6_mend/src/rtl/smr_sample_fifo.sv",
    "build/smr6_mend/src/rtl/smr_spi_bus.sv",
    "build/smr6_mend/src/rtl/smr_spi_frame.sv",
    "build/smr6_mend/src/rtl/smr_spi_slave.sv",
    "build/smr6_mend/src/rtl/smr_sram_256x64.sv",
    "build/smr6_mend/src/rtl/smr_sram_512x32.sv",
    "build/smr6_mend/src/rtl/smr_sram_64x64.sv",
    "build/smr6_mend/src/rtl/smr_sync.sv",
    "build/smr6_mend/src/rtl/smr_core.sv"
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
      "build/smr6_mend/src/rtl/smr_chip.sv",
      "build/smr6_mend/src/tb/smr_tb.sv"
    ],
    "inc": [
      "build/smr6_mend/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_core",
    "plusargs": [
      "+test=registers +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=drops +verilator+rand+reset+2 +verilator+seed+4",
      "+test=mbist +verilator+rand+reset+2 +verilator+seed+12",
      "+test=workload +verilator+rand+reset+2 +verilator+seed+13",
      "+test=correlation +verilator+rand+reset+2 +verilator+seed+14",
      "+test=tracking +verilator+rand+reset+2 +verilator+seed+15",
      "+test=fade +verilator+rand+reset+2 +verilator+seed+16 +watchdog_us=6000",
      "+test=aiding +verilator+rand+reset+2 +verilator+seed+17",
      "+test=index +verilator+rand+reset+2 +verilator+seed+18 +watchdog_us=6000",
      "+test=buffers +verilator+rand+reset+2 +verilator+seed+19",
      "+test=service +verilator+rand+reset+2 +verilator+seed+20"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smr_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/smr_core/settings.tcl",
    "sdc": [
      "flow/sdc/smr_core.sdc"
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
