{
  "top": "weyburn_rcx",
  "files": [
    "rtl/rcx_tables_pkg.sv",
    "rtl/rcx_clock_gate.sv",
    "rtl/rcx_sync.sv",
    "rtl/rcx_reset_sync.sv",
    "rtl/rcx_sram.sv",
    "rtl/rcx_stream_in.sv",
    "rtl/rcx_band_fifo.sv",
    "rtl/rcx_xbar.sv",
    "rtl/rcx_regs.sv",
    "rtl/rcx_config_sync.sv",
    "rtl/rcx_sequencer.sv",
    "rtl/rcx_slot_mixer.sv",
    "rtl/rcx_chan_input.sv",
    "rtl/rcx_ifft16.sv",
    "rtl/rcx_polyphase.sv",
    "rtl/rcx_port_gain.sv",
    "rtl/rcx_port.sv",
    "rtl/weyburn_rcx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dsp", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_dsp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_weyburn_rcx",
    "files": [
      "tb/rcx_apb_monitor.sv",
      "tb/rcx_dac_monitor.sv",
      "tb/rcx_stream_monitor.sv",
      "tb/tb_weyburn_rcx.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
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
      "+test=reset_edges +ignore_flags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rcx_model.py",
  "macros": ["fakeram_256x64", "rcx_port"],
  "platform": "asap7",
  "flow": {"config": "flow/weyburn_rcx/config.mk", "sdc": ["constraints/weyburn_rcx.func.sdc"]},
  "goal": {"figure": "bench_samples_per_port_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
