{
  "top": "jam_lane",
  "files": [
    "rtl/jam_apb_bridge.v",
    "rtl/jam_block_lock.v",
    "rtl/jam_clock_gate.v",
    "rtl/jam_crc32_step.v",
    "rtl/jam_crc_update.v",
    "rtl/jam_descrambler.v",
    "rtl/jam_gf_conjugate.v",
    "rtl/jam_gf_mult.v",
    "rtl/jam_gf_poly_eval.v",
    "rtl/jam_gf_square.v",
    "rtl/jam_gf_subfield_inverse.v",
    "rtl/jam_insert.v",
    "rtl/jam_lane.v",
    "rtl/jam_merge.v",
    "rtl/jam_packer.v",
    "rtl/jam_regs.v",
    "rtl/jam_reset_sync.v",
    "rtl/jam_rs_decoder.v",
    "rtl/jam_rs_encoder.v",
    "rtl/jam_rule_sram.v",
    "rtl/jam_rule_unit.v",
    "rtl/jam_rx_gearbox.v",
    "rtl/jam_scrambler.v",
    "rtl/jam_slip_fifo.v",
    "rtl/jam_slip_ram.v",
    "rtl/jam_sync.v",
    "rtl/jam_template_sram.v",
    "rtl/jam_transmit.v",
    "rtl/jam_trigger.v",
    "rtl/jam_tx_gearbox.v",
    "rtl/jam_unpack.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jam_lane_tb",
    "files": [
      "model/jam_model_pkg.sv",
      "tb/jam_bench_pkg.sv",
      "tb/jam_bench_if.sv",
      "tb/jam_bench_env.sv",
      "tb/jam_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=fec",
      "+test=rules",
      "+test=crc",
      "+test=review",
      "+test=registers",
      "+test=sweep",
      "+test=timing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jam_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/jam_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
