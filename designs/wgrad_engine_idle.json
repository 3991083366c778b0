{
  "top": "wgrad_engine",
  "files": [
    "rtl/wgrad_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2flop.sv",
    "rtl/memory/activation_buffer_ram.sv",
    "rtl/memory/gradient_bank.sv",
    "rtl/memory/gradient_row_ram.sv",
    "rtl/tile/channel_sum.sv",
    "rtl/tile/compressor_4to2.sv",
    "rtl/tile/exponent_max.sv",
    "rtl/tile/lane_align.sv",
    "rtl/tile/lane_product.sv",
    "rtl/tile/sparse_adder.sv",
    "rtl/tile/tile_channel.sv",
    "rtl/tile/wgrad_tile.sv",
    "rtl/top/accum_channel.sv",
    "rtl/top/accum_drain.sv",
    "rtl/top/accum_leading_zeros.sv",
    "rtl/top/accum_sparse_adder.sv",
    "rtl/top/engine_registers.sv",
    "rtl/top/feeder.sv",
    "rtl/top/fp32_adder.sv",
    "rtl/top/fp32_round.sv",
    "rtl/top/handshake_crossing.sv",
    "rtl/top/input_stream.sv",
    "rtl/top/job_control.sv",
    "rtl/top/reduce_channel.sv",
    "rtl/top/reduce_csa_tree.sv",
    "rtl/top/reduce_exponent_max.sv",
    "rtl/top/sequencer.sv",
    "rtl/top/wgrad_accumulate.sv",
    "rtl/top/wgrad_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "axil_clk",
      "period_ns": 1.8,
      "target_ns": 1.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "idle_tb",
    "files": [
      "tests/idle/idle_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+idle_cycles=1000"
    ],
    "data": []
  },
  "spec": "doc/plan.rst",
  "model": "model/wgrad_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "wgrad_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine.mk",
    "sdc": [
      "constraints/wgrad_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
