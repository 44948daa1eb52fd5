{
  "top": "csitx",
  "files": [
    "build/release_2_3/src/rtl/sram_256x64.sv",
    "build/release_2_3/src/rtl/clock_gate.sv",
    "build/release_2_3/src/rtl/slice_coder.sv",
    "build/release_2_3/src/rtl/slice_context.sv",
    "build/release_2_3/src/rtl/slice_fifo.sv",
    "build/release_2_3/src/rtl/slice_input.sv",
    "build/release_2_3/src/rtl/slice_linebuf.sv",
    "build/release_2_3/src/rtl/slice_packer.sv",
    "build/release_2_3/src/rtl/slice_predict.sv",
    "build/release_2_3/src/rtl/slice_quant.sv",
    "build/release_2_3/src/rtl/slice_ratesum.sv",
    "build/release_2_3/src/rtl/slice_report.sv",
    "build/release_2_3/src/rtl/csitx_slice.sv",
    "build/release_2_3/src/rtl/sync_bit.sv",
    "build/release_2_3/src/rtl/reset_sync.sv",
    "build/release_2_3/src/rtl/spine_config_cdc.sv",
    "build/release_2_3/src/rtl/spine_event_cdc.sv",
    "build/release_2_3/src/rtl/spine_fetch.sv",
    "build/release_2_3/src/rtl/spine_merge.sv",
    "build/release_2_3/src/rtl/spine_packet_fifo.sv",
    "build/release_2_3/src/rtl/spine_packetizer.sv",
    "build/release_2_3/src/rtl/spine_pixel_in.sv",
    "build/release_2_3/src/rtl/spine_rate.sv",
    "build/release_2_3/src/rtl/spine_regs.sv",
    "build/release_2_3/src/rtl/spine_restart.sv",
    "build/release_2_3/src/rtl/csitx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_ppi",
      "period_ns": 3.555,
      "target_ns": 3.555
    },
    {
      "port": "clk_reg",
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
      "port": "rst_ppi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csitx_tb",
    "files": [
      "build/release_2_3/src/tb/csitx_tb_pkg.sv",
      "build/release_2_3/src/tb/csitx_decoder.sv",
      "build/release_2_3/src/tb/pixel_source.sv",
      "build/release_2_3/src/tb/pixel_driver.sv",
      "build/release_2_3/src/tb/reg_driver.sv",
      "build/release_2_3/src/tb/phy_model.sv",
      "build/release_2_3/src/tb/packet_checker.sv",
      "build/release_2_3/src/tb/csitx_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=lossless",
      "+test=lossy",
      "+test=rate +then=windows",
      "+test=edges",
      "+test=frames +then=commit_handshake",
      "+test=burst",
      "+test=stall",
      "+test=reset_core +then=reset_pulse_core",
      "+test=reset_ppi +then=reset_pulse_ppi",
      "+test=reset_reg +then=reset_pulse_reg",
      "+test=regs +then=dropped_lines"
    ],
    "data": [
      "tests/cases",
      "tests/cases_2_2"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20
  },
  "spec": "doc/plan.rst",
  "model": "model/csitx_model.py",
  "macros": [
    "fakeram_256x64",
    "csitx_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csitx/config.mk",
    "sdc": [
      "constraints/csitx_func.sdc",
      "constraints/csitx.sdc"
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
