{
  "top": "csitx_slice",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/slice_coder.sv",
    "rtl/slice_context.sv",
    "rtl/slice_fifo.sv",
    "rtl/slice_input.sv",
    "rtl/slice_linebuf.sv",
    "rtl/slice_packer.sv",
    "rtl/slice_predict.sv",
    "rtl/slice_quant.sv",
    "rtl/slice_ratesum.sv",
    "rtl/slice_report.sv",
    "rtl/csitx_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csitx_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/spine_config_cdc.sv",
      "rtl/spine_event_cdc.sv",
      "rtl/spine_fetch.sv",
      "rtl/spine_merge.sv",
      "rtl/spine_packet_fifo.sv",
      "rtl/spine_packetizer.sv",
      "rtl/spine_pixel_in.sv",
      "rtl/spine_rate.sv",
      "rtl/spine_regs.sv",
      "rtl/spine_restart.sv",
      "rtl/csitx.sv",
      "tb/csitx_tb_pkg.sv",
      "tb/csitx_decoder.sv",
      "tb/pixel_source.sv",
      "tb/pixel_driver.sv",
      "tb/reg_driver.sv",
      "tb/phy_model.sv",
      "tb/packet_checker.sv",
      "tb/csitx_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=lossless",
      "+test=lossy",
      "+test=rate",
      "+test=edges",
      "+test=frames",
      "+test=burst",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_ppi",
      "+test=reset_reg",
      "+test=regs"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20
  },
  "spec": "doc/plan.rst",
  "model": "model/csitx_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slice.sdc"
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
