{
  "top": "rcx_port",
  "files": [
    "rtl/rcx_tables_pkg.sv",
    "rtl/rcx_clock_gate.sv",
    "rtl/rcx_sync.sv",
    "rtl/rcx_slot_mixer.sv",
    "rtl/rcx_chan_input.sv",
    "rtl/rcx_ifft16.sv",
    "rtl/rcx_polyphase.sv",
    "rtl/rcx_port_gain.sv",
    "rtl/rcx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_weyburn_rcx",
    "files": [
      "rtl/rcx_reset_sync.sv",
      "rtl/rcx_sram.sv",
      "rtl/rcx_stream_in.sv",
      "rtl/rcx_band_fifo.sv",
      "rtl/rcx_xbar.sv",
      "rtl/rcx_regs.sv",
      "rtl/rcx_config_sync.sv",
      "rtl/rcx_sequencer.sv",
      "rtl/weyburn_rcx.sv",
      "tb/rcx_apb_monitor.sv",
      "tb/rcx_dac_monitor.sv",
      "tb/rcx_stream_monitor.sv",
      "tb/tb_weyburn_rcx.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=r1_channels",
      "+test=r3_restart",
      "+test=r4_r6_port_enable",
      "+test=r7_commit_resets",
      "+test=r8_resets",
      "+test=fifo_full_underflow +ignore_flags",
      "+test=collisions",
      "+test=flush",
      "+test=r6_busy_drain"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/specification.rst",
  "model": "model/rcx_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcx_port/config.mk",
    "sdc": [
      "constraints/rcx_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_port_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
