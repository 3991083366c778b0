rtl/common/clock_gate.sv
sim/models/ICGx1_ASAP7_75t_R.v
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
tests/accumulate/tb_accumulate.sv
