{
  "top": "rxfe",
  "files": [
    "rtl/rxfe_pkg.sv",
    "rtl/rxfe.sv",
    "rtl/rxfe_adc_in.sv",
    "rtl/rxfe_async_fifo.sv",
    "rtl/rxfe_cic.sv",
    "rtl/rxfe_clock_gate.sv",
    "rtl/rxfe_clock_mux.sv",
    "rtl/rxfe_config_sync.sv",
    "rtl/rxfe_correlator.sv",
    "rtl/rxfe_delay.sv",
    "rtl/rxfe_detector.sv",
    "rtl/rxfe_detector_bands.sv",
    "rtl/rxfe_detector_reciprocal.sv",
    "rtl/rxfe_fft.sv",
    "rtl/rxfe_fft_rom.sv",
    "rtl/rxfe_fft_stage.sv",
    "rtl/rxfe_fft_twiddle.sv",
    "rtl/rxfe_fir_decim.sv",
    "rtl/rxfe_halfband.sv",
    "rtl/rxfe_mixer.sv",
    "rtl/rxfe_nco.sv",
    "rtl/rxfe_occ.sv",
    "rtl/rxfe_preamble_rom.sv",
    "rtl/rxfe_regs.sv",
    "rtl/rxfe_reset_sync.sv",
    "rtl/rxfe_retune_sync.sv",
    "rtl/rxfe_sram_sp.sv",
    "rtl/rxfe_sync_cell.sv",
    "rtl/rxfe_sync_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfe_tb",
    "files": [
      "tb/rxfe_tb_pkg.sv",
      "tb/rxfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 67,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bands +then=mask_decide +cases=tests/cases/",
      "+test=retune_cfg",
      "+test=rst_adc",
      "+test=rst_core +then=mask_core_reset",
      "+test=rst_cfg",
      "+test=quiet +then=mask_held +cases=tests/cases/",
      "+test=frames +then=mask_edge +cases=tests/cases/",
      "+test=after_reset +then=fir_timing +cases=tests/cases/",
      "+test=timeout_hit +then=mask_none +cases=tests/cases/",
      "+test=axi +then=mask_access,mask_cfg_reset +cases=tests/cases/",
      "+test=spectrum"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cases.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxfe_func.sdc",
      "constraints/rxfe_shift.sdc",
      "constraints/rxfe_capture.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of a Multi-frequency Synchronization System Based on Dynamic Band Detection, sections 3.1.1, 3.1.2, 3.2 and 3.3"
    ]
  }
}
