{
  "top": "ilvaite_hrc",
  "files": [
    "rtl/hrc_sync.sv",
    "rtl/hrc_reset_sync.sv",
    "rtl/hrc_clock_gate.sv",
    "rtl/hrc_clock_mux.sv",
    "rtl/hrc_sram_2p.sv",
    "rtl/hrc_sram_1p.sv",
    "rtl/hrc_sram_fifo.sv",
    "rtl/hrc_nco_table.sv",
    "rtl/hrc_nco.sv",
    "rtl/hrc_rotator.sv",
    "rtl/hrc_basis.sv",
    "rtl/hrc_booth_encoder.sv",
    "rtl/hrc_partial_products.sv",
    "rtl/hrc_compressor.sv",
    "rtl/hrc_wlfir.sv",
    "rtl/hrc_residue.sv",
    "rtl/hrc_refline.sv",
    "rtl/hrc_obs_fifo.sv",
    "rtl/hrc_align.sv",
    "rtl/hrc_lms_tap.sv",
    "rtl/hrc_lms.sv",
    "rtl/hrc_tapstore.sv",
    "rtl/hrc_regs_core.sv",
    "rtl/hrc_regs.sv",
    "rtl/ilvaite_hrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_obs",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    },
    {
      "port": "rst_obs_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ilvaite_hrc_tb",
    "files": [
      "tb/ilvaite_hrc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sample_path",
      "+test=lms",
      "+test=tapstore",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_obs",
      "+test=align",
      "+test=overflow",
      "+test=directed",
      "+test=clips"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ilvaite_hrc_model/core.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ilvaite_hrc_func.sdc"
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
