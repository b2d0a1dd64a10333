{
  "top": "mashamo_met",
  "files": [
    "rtl/clk_buf.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_rst.sv",
    "rtl/smp_fifo.sv",
    "rtl/smp_if.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_monitor.sv",
    "rtl/reg_file.sv",
    "rtl/corr_channel_regs.sv",
    "rtl/corr_channel_state.sv",
    "rtl/corr_bank.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/bank_port_ref.sv",
    "rtl/bank_port_word.sv",
    "rtl/xbar.sv",
    "rtl/est_divider.sv",
    "rtl/est_score_divider.sv",
    "rtl/est_lane.sv",
    "rtl/est_update.sv",
    "rtl/est_seq.sv",
    "rtl/cordic.sv",
    "rtl/rec_fmt.sv",
    "rtl/met_core.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/scan_out.sv",
    "rtl/mashamo_met.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.405,
      "target_ns": 7.405
    },
    {
      "port": "clk_smp",
      "period_ns": 22.216,
      "target_ns": 22.216
    },
    {
      "port": "clk_spi",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mashamo_met_tb",
    "files": [
      "tb/mashamo_met_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/los_between_taps",
      "tests/cases/los_wide_window",
      "tests/cases/refl_one",
      "tests/cases/refl_l5_between"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=2",
      "+test=reset_sweep +seed=3",
      "+test=spi +seed=4",
      "+test=ppm +ppm=50 +seed=5",
      "+test=ppm +ppm=-50 +seed=6",
      "+test=host +seed=7",
      "+test=settings +seed=8",
      "+test=marks +seed=9",
      "+test=fit,los_wide +seed=10",
      "+test=test_mode,refl_l5 +seed=11",
      "+test=los,refl +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "bondpad_70x70"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
