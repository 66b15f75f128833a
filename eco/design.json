{
  "top": "camborne_demod",
  "files": [
    "build/eco1/src/rtl/demod_pkg.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sync_ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/sram_2048x64.sv",
    "build/eco1/src/rtl/sram_256x64.sv",
    "build/eco1/src/rtl/clk_rst.sv",
    "build/eco1/src/rtl/smp_rx.sv",
    "build/eco1/src/rtl/smp_fifo.sv",
    "build/eco1/src/rtl/slot_writer.sv",
    "build/eco1/src/rtl/slot_buffer.sv",
    "build/eco1/src/rtl/pilot_est.sv",
    "build/eco1/src/rtl/est_buffer.sv",
    "build/eco1/src/rtl/sincos_rom.sv",
    "build/eco1/src/rtl/eq_lane.sv",
    "build/eco1/src/rtl/phase_track.sv",
    "build/eco1/src/rtl/carrier_seq.sv",
    "build/eco1/src/rtl/llr_tx.sv",
    "build/eco1/src/rtl/spi_regs.sv",
    "build/eco1/src/rtl/mbist.sv",
    "build/eco1/src/rtl/jtag_tap.sv",
    "build/eco1/src/rtl/demod_core.sv",
    "build/eco1/src/rtl/camborne_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "smp_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "camborne_demod_tb",
    "files": [
      "build/eco1/src/model/demod_model_pkg.sv",
      "build/eco1/src/tb/camborne_tb_pkg.sv",
      "build/eco1/src/tb/spi_master.sv",
      "build/eco1/src/tb/tap_driver.sv",
      "build/eco1/src/tb/sample_driver.sv",
      "build/eco1/src/tb/llr_monitor.sv",
      "build/eco1/src/tb/camborne_demod_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=stress",
      "+test=mbist",
      "+test=spi",
      "+test=tap",
      "+test=reset_ctrl",
      "+test=reset_chip",
      "+test=slot_errors",
      "+test=reset_fifo",
      "+test=reset_mbist",
      "+test=marker"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/demod_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carrier_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
