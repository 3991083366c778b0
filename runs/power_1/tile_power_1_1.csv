table,group,row,cells,internal_mw,switching_mw,leakage_mw,added_mw,total_mw,buffers_mw
rows,clock network,clock gates,11,0.014,0.025,0.000,,0.039,
rows,clock network,clock-tree buffers and inverters,141,0.637,1.252,0.001,,1.890,
rows,registers,registers,4254,5.731,1.267,0.006,,7.004,
rows,combinational logic,logic (not buffers),24449,2.115,3.975,0.005,,6.095,
rows,buffers,repair,1304,0.131,0.975,0.002,,1.108,
rows,buffers,hold,2444,0.155,0.116,0.000,,0.271,
rows,buffers,port,379,0.036,0.145,0.000,,0.181,
rows,buffers,other buffers,0,0.000,0.000,0.000,,0.000,
rows,spare cells,spare flops,32,0.043,0.000,0.000,,0.043,
rows,spare cells,spare logic,256,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",filler,69581,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",tapcell,1136,0.000,0.000,0.000,,0.000,
rows,total,,103987,8.863,7.755,0.013,0.000,16.630,
