{
  "top": "nakusp_tfm",
  "files": [
    "rtl/nakusp_acq_fifo.sv",
    "rtl/nakusp_amplitude_delays.sv",
    "rtl/nakusp_amplitude_unit.sv",
    "rtl/nakusp_clock_divider.sv",
    "rtl/nakusp_clock_gate.sv",
    "rtl/nakusp_coherence_terms.sv",
    "rtl/nakusp_coherence_unit.sv",
    "rtl/nakusp_delay_unit.sv",
    "rtl/nakusp_frame_control.sv",
    "rtl/nakusp_gather_crossbar.sv",
    "rtl/nakusp_image_fifo.sv",
    "rtl/nakusp_ingest.sv",
    "rtl/nakusp_lane_counters.sv",
    "rtl/nakusp_output_stage.sv",
    "rtl/nakusp_refetch_decision.sv",
    "rtl/nakusp_reg_block.sv",
    "rtl/nakusp_reset_sync.sv",
    "rtl/nakusp_row_buffer.sv",
    "rtl/nakusp_sram.sv",
    "rtl/nakusp_sync.sv",
    "rtl/nakusp_tfm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "acq_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "acq_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nakusp_tfm_tb",
    "files": [
      "tb/nakusp_tfm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=malformed",
      "+test=disabled_cut",
      "+test=abort_flag",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_acq",
      "+test=reset_cfg",
      "+test=reset_all",
      "+test=reset_sweep",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nakusp_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "coherence_fetch_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
