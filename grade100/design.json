{
  "top": "camborne_demod",
  "files": [
    "build/g100/src/rtl/demod_pkg.sv",
    "build/g100/src/rtl/clock_gate.sv",
    "build/g100/src/rtl/sync_ff.sv",
    "build/g100/src/rtl/reset_sync.sv",
    "build/g100/src/rtl/sram_2048x64.sv",
    "build/g100/src/rtl/sram_256x64.sv",
    "build/g100/src/rtl/clk_rst.sv",
    "build/g100/src/rtl/smp_rx.sv",
    "build/g100/src/rtl/smp_fifo.sv",
    "build/g100/src/rtl/slot_writer.sv",
    "build/g100/src/rtl/slot_buffer.sv",
    "build/g100/src/rtl/pilot_est.sv",
    "build/g100/src/rtl/est_buffer.sv",
    "build/g100/src/rtl/sincos_rom.sv",
    "build/g100/src/rtl/eq_lane.sv",
    "build/g100/src/rtl/phase_track.sv",
    "build/g100/src/rtl/carrier_seq.sv",
    "build/g100/src/rtl/llr_tx.sv",
    "build/g100/src/rtl/spi_regs.sv",
    "build/g100/src/rtl/mbist.sv",
    "build/g100/src/rtl/jtag_tap.sv",
    "build/g100/src/rtl/demod_core.sv",
    "build/g100/src/rtl/camborne_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "build/g100/src/model/demod_model_pkg.sv",
      "build/g100/src/tb/camborne_tb_pkg.sv",
      "build/g100/src/tb/spi_master.sv",
      "build/g100/src/tb/tap_driver.sv",
      "build/g100/src/tb/sample_driver.sv",
      "build/g100/src/tb/llr_monitor.sv",
      "build/g100/src/tb/camborne_demod_tb.sv"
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
  "model": "build/g100/src/model/demod_model_pkg.sv",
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
