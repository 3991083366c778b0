rtl/common/clock_gate.sv
sim/models/ICGx1_ASAP7_75t_R.v
rtl/tile/compressor_4to2.sv
rtl/tile/sparse_adder.sv
rtl/tile/lane_product.sv
rtl/tile/exponent_max.sv
rtl/tile/lane_align.sv
rtl/tile/channel_sum.sv
rtl/tile/tile_channel.sv
rtl/tile/wgrad_tile.sv
