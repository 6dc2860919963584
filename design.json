{
  "top": "ssbv",
  "files": [
    "rtl/ssbv_nr_tables_pkg.sv",
    "rtl/ssbv_pbch_defs_pkg.sv",
    "rtl/ssbv.sv",
    "rtl/ssbv_broadcast_stage.sv",
    "rtl/ssbv_capture.sv",
    "rtl/ssbv_clock_gate.sv",
    "rtl/ssbv_east_register.sv",
    "rtl/ssbv_fft.sv",
    "rtl/ssbv_fft_butterfly.sv",
    "rtl/ssbv_halfband.sv",
    "rtl/ssbv_ingress.sv",
    "rtl/ssbv_lane.sv",
    "rtl/ssbv_nco.sv",
    "rtl/ssbv_pbch.sv",
    "rtl/ssbv_pbch_chest.sv",
    "rtl/ssbv_pbch_equalizer.sv",
    "rtl/ssbv_pbch_evm_code.sv",
    "rtl/ssbv_pbch_gold.sv",
    "rtl/ssbv_pbch_llr_pack.sv",
    "rtl/ssbv_pbch_multiplier.sv",
    "rtl/ssbv_pbch_search.sv",
    "rtl/ssbv_pbch_sequencer.sv",
    "rtl/ssbv_peak.sv",
    "rtl/ssbv_polar_lane.sv",
    "rtl/ssbv_polar_pe.sv",
    "rtl/ssbv_polar_sc.sv",
    "rtl/ssbv_regs.sv",
    "rtl/ssbv_report.sv",
    "rtl/ssbv_reset_sync.sv",
    "rtl/ssbv_sram_256x32.sv",
    "rtl/ssbv_sram_512x64.sv",
    "rtl/ssbv_sss.sv",
    "rtl/ssbv_sync.sv",
    "rtl/ssbv_sync_measure.sv",
    "rtl/ssbv_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "clk_cfg",
      "period_ns": 15.384,
      "target_ns": 15.384
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssbv_tb",
    "files": [
      "model/ssbv_model_pkg.sv",
      "tb/ssbv_tb_axil_master.sv",
      "tb/ssbv_tb_protocol.sv",
      "tb/ssbv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=offsets +seed=2",
      "+test=two_ssb +seed=3",
      "+test=halfframe +seed=4",
      "+test=lmax8 +seed=5",
      "+test=missing +seed=6",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=phases +seed=9 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=regs +seed=10 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=overrun +seed=11",
      "+test=stress +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ssbv_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ssbv_func.sdc"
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
