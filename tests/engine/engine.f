rtl/wgrad_pkg.sv
rtl/common/clock_gate.sv
rtl/common/sync_2flop.sv
rtl/common/reset_sync.sv
rtl/memory/activation_buffer_ram.sv
rtl/memory/gradient_row_ram.sv
rtl/top/handshake_crossing.sv
rtl/top/engine_registers.sv
rtl/top/job_control.sv
rtl/top/sequencer.sv
rtl/top/input_stream.sv
rtl/top/feeder.sv
rtl/top/wgrad_engine.sv
sim/models/ICGx1_ASAP7_75t_R.v
sim/models/AO21x1_ASAP7_75t_R.v
sim/models/fakeram_256x64.v
sim/models/fakeram_256x128.v
rtl/tile/channel_sum.sv
rtl/tile/compressor_4to2.sv
rtl/tile/exponent_max.sv
rtl/tile/lane_align.sv
rtl/tile/lane_product.sv
rtl/tile/sparse_adder.sv
rtl/tile/tile_channel.sv
rtl/tile/wgrad_tile.sv
sim/models/fakeregfile_128x64.v
rtl/memory/gradient_bank.sv
rtl/top/accum_sparse_adder.sv
rtl/top/accum_leading_zeros.sv
rtl/top/reduce_exponent_max.sv
rtl/top/reduce_csa_tree.sv
rtl/top/fp32_round.sv
rtl/top/reduce_channel.sv
rtl/top/fp32_adder.sv
rtl/top/accum_channel.sv
rtl/top/accum_drain.sv
rtl/top/wgrad_accumulate.sv
tests/engine/engine_tb.sv
