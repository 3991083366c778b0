table,group,row,cells,internal_mw,switching_mw,leakage_mw,added_mw,total_mw,buffers_mw
rows,clock network,clock gates,12,0.013,0.008,0.000,,0.022,
rows,clock network,clock-tree buffers and inverters,166,0.546,1.206,0.001,,1.753,
rows,registers,registers,4254,5.510,1.197,0.003,,6.710,
rows,combinational logic,logic (not buffers),24578,2.112,3.863,0.004,,5.980,
rows,buffers,repair,2104,0.128,1.057,0.002,,1.186,
rows,buffers,hold,1244,0.059,0.042,0.000,,0.101,
rows,buffers,port,379,0.035,0.143,0.000,,0.179,
rows,buffers,other buffers,0,0.000,0.000,0.000,,0.000,
rows,spare cells,spare flops,32,0.043,0.000,0.000,,0.043,
rows,spare cells,spare logic,256,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",filler,70296,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",tapcell,1136,0.000,0.000,0.000,,0.000,
rows,total,,104457,8.447,7.516,0.010,0.000,15.973,
