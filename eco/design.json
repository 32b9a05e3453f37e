{
  "top": "nakusp_tfm",
  "files": [
    "build/eco/src/rtl/nakusp_acq_fifo.sv",
    "build/eco/src/rtl/nakusp_amplitude_delays.sv",
    "build/eco/src/rtl/nakusp_amplitude_unit.sv",
    "build/eco/src/rtl/nakusp_clock_divider.sv",
    "build/eco/src/rtl/nakusp_clock_gate.sv",
    "build/eco/src/rtl/nakusp_coherence_terms.sv",
    "build/eco/src/rtl/nakusp_coherence_unit.sv",
    "build/eco/src/rtl/nakusp_delay_unit.sv",
    "build/eco/src/rtl/nakusp_frame_control.sv",
    "build/eco/src/rtl/nakusp_gather_crossbar.sv",
    "build/eco/src/rtl/nakusp_image_fifo.sv",
    "build/eco/src/rtl/nakusp_ingest.sv",
    "build/eco/src/rtl/nakusp_lane_counters.sv",
    "build/eco/src/rtl/nakusp_output_stage.sv",
    "build/eco/src/rtl/nakusp_refetch_decision.sv",
    "build/eco/src/rtl/nakusp_reg_block.sv",
    "build/eco/src/rtl/nakusp_reset_sync.sv",
    "build/eco/src/rtl/nakusp_row_buffer.sv",
    "build/eco/src/rtl/nakusp_sram.sv",
    "build/eco/src/rtl/nakusp_sync.sv",
    "build/eco/src/rtl/nakusp_tfm.sv"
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
      "build/eco/src/tb/nakusp_tfm_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=narrow_zone",
      "+test=widths",
      "+test=width_switch",
      "+test=registers",
      "+test=malformed",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_acq",
      "+test=reset_cfg",
      "+test=reset_all",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/nakusp_model.py",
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
