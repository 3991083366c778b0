table,group,row,cells,internal_mw,switching_mw,leakage_mw,added_mw,total_mw,buffers_mw
rows,clock network,clock gates,114,0.064,0.000,0.000,,0.064,
rows,clock network,clock-tree buffers and inverters,460,0.796,1.494,0.002,,2.293,
rows,registers,registers,11857,1.113,0.000,0.005,,1.117,
rows,combinational logic,logic (not buffers),31332,0.000,0.000,0.006,,0.006,
rows,buffers,repair,30703,0.000,0.000,0.023,,0.023,
rows,buffers,hold,11892,0.000,0.000,0.001,,0.001,
rows,buffers,port,480,0.000,0.000,0.000,,0.000,
rows,buffers,other buffers,1,0.000,0.000,0.000,,0.000,
rows,spare cells,spare flops,85,0.113,0.000,0.000,,0.113,
rows,spare cells,spare logic,680,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",filler,1262728,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",tapcell,4386,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",tiehi,261,0.000,0.000,0.000,,0.000,
rows,SRAM views,fakeram_256x128,8,23.911,0.000,1.031,,24.942,
rows,SRAM views,fakeram_256x64,4,11.956,0.000,0.516,,12.471,
rows,SRAM views,fakeregfile_128x64,4,23.911,0.000,0.516,,24.427,
rows,planned macro power,fakeram_256x128,8,0.000,0.000,0.000,40.000,40.000,
rows,planned macro power,fakeram_256x64,4,0.000,0.000,0.000,12.000,12.000,
rows,planned macro power,fakeregfile_128x64,4,0.000,0.000,0.000,16.000,16.000,
rows,tile copies,wgrad_tile,8,0.000,0.000,0.000,3.903,3.903,
rows,total,,1355003,61.864,1.494,2.099,71.903,137.360,
units,gradient RAM,u_gradient_ram,9004,23.911,0.000,1.043,40.000,64.954,0.012
units,banks,u_accumulate.g_bank[*],3821,23.913,0.000,0.516,16.000,40.429,0.001
units,activation RAM,u_activation_ram,1589,11.956,0.000,0.516,12.000,24.472,0.001
units,tiles,tile copies,8,0.000,0.000,0.000,3.903,3.903,0.000
units,clock tree,flat clock-network cells,460,0.796,1.494,0.002,,2.293,0.000
units,accumulate control,"u_accumulate (outside channels, banks and drain)",1335,0.372,0.000,0.000,,0.373,0.000
units,feeder,u_feeder,9383,0.234,0.000,0.004,,0.239,0.004
units,sequencer,u_sequencer,501,0.131,0.000,0.000,,0.131,0.000
units,input stream,u_input_stream,3501,0.121,0.000,0.002,,0.123,0.000
units,job control,u_job_control,834,0.116,0.000,0.000,,0.116,0.000
units,spare cells,spare_*,771,0.113,0.000,0.000,,0.113,0.000
units,drain,u_accumulate.u_drain,2572,0.066,0.000,0.001,,0.067,0.000
units,engine registers,u_registers,936,0.049,0.000,0.000,,0.050,0.000
units,reduction,u_accumulate.g_channel[*].u_channel.u_reduce*,39757,0.024,0.000,0.010,,0.034,0.005
units,crossings,"u_*_crossing, u_*_sync",110,0.031,0.000,0.000,,0.031,0.000
units,accumulate,u_accumulate.g_channel[*] (the rest),11140,0.027,0.000,0.002,,0.029,0.001
units,top level,flat registers of the top,5,0.003,0.000,0.000,,0.003,0.000
units,tile ports,flat cells that drive tile pins,1726,0.000,0.000,0.001,,0.001,0.001
units,ports,flat cells that drive top ports,435,0.000,0.000,0.000,,0.000,0.000
units,"tie, fill and tap cells",physical cells,1267115,0.000,0.000,0.000,,0.000,0.000
units,total,,1355003,61.864,1.494,2.099,71.903,137.360,0.024
