table,group,row,cells,internal_mw,switching_mw,leakage_mw,added_mw,total_mw,buffers_mw
rows,clock network,clock gates,12,0.013,0.008,0.000,,0.021,
rows,clock network,clock-tree buffers and inverters,166,0.541,1.207,0.001,,1.749,
rows,registers,registers,4254,5.466,1.159,0.003,,6.628,
rows,combinational logic,logic (not buffers),24616,2.106,3.898,0.004,,6.008,
rows,buffers,repair,1745,0.120,1.049,0.002,,1.171,
rows,buffers,hold,1250,0.048,0.034,0.000,,0.082,
rows,buffers,port,379,0.035,0.144,0.000,,0.180,
rows,buffers,other buffers,0,0.000,0.000,0.000,,0.000,
rows,spare cells,spare flops,32,0.043,0.000,0.000,,0.043,
rows,spare cells,spare logic,256,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",filler,70981,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",tapcell,1136,0.000,0.000,0.000,,0.000,
rows,total,,104827,8.373,7.500,0.009,0.000,15.882,
