{
  "top": "wte",
  "files": [
    "rtl/wte.v",
    "rtl/wte_apb_regs.v",
    "rtl/wte_clock_divider.v",
    "rtl/wte_clock_gate.v",
    "rtl/wte_clock_mux.v",
    "rtl/wte_clock_reset.v",
    "rtl/wte_cmd_port.v",
    "rtl/wte_crc8.v",
    "rtl/wte_crc_delay.v",
    "rtl/wte_error_accumulator.v",
    "rtl/wte_pattern_buffer.v",
    "rtl/wte_prbs.v",
    "rtl/wte_regfile_64x64.v",
    "rtl/wte_reset_sync.v",
    "rtl/wte_sideband.v",
    "rtl/wte_sram_256x128.v",
    "rtl/wte_sram_64x256.v",
    "rtl/wte_sweep_sequencer.v",
    "rtl/wte_sync.v",
    "rtl/wte_window_compare.v",
    "rtl/wte_write_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_f",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wte_tb",
    "files": [
      "tb/wte_device.sv",
      "tb/wte_port_check.sv",
      "tb/wte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=restore",
      "+test=reset_core",
      "+test=status_resets",
      "+test=reset_apb",
      "+test=search",
      "+test=collisions +pclk_ns=3.1",
      "+test=memories +pclk_ns=2.3",
      "+test=misc",
      "+test=pat_read_tag",
      "+test=stop_search",
      "+test=irq_access"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/wte_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wte_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_bursts_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
