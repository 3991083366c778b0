table,group,row,cells,internal_mw,switching_mw,leakage_mw,added_mw,total_mw,buffers_mw
rows,clock network,clock gates,114,0.289,0.432,0.000,,0.721,
rows,clock network,clock-tree buffers and inverters,488,2.204,4.497,0.002,,6.702,
rows,registers,registers,11858,17.531,4.060,0.004,,21.595,
rows,combinational logic,logic (not buffers),31523,2.048,4.885,0.003,,6.937,
rows,buffers,repair,11555,1.030,9.011,0.003,,10.044,
rows,buffers,hold,6790,0.574,0.687,0.000,,1.261,
rows,buffers,port,485,0.025,0.062,0.000,,0.087,
rows,buffers,other buffers,0,0.000,0.000,0.000,,0.000,
rows,spare cells,spare flops,77,0.104,0.000,0.000,,0.104,
rows,spare cells,spare logic,616,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",filler,1220122,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",tapcell,4110,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",tiehi,261,0.000,0.000,0.000,,0.000,
rows,SRAM views,fakeram_256x128,8,24.002,0.537,1.031,,25.570,
rows,SRAM views,fakeram_256x64,4,11.974,0.044,0.516,,12.533,
rows,SRAM views,fakeregfile_128x64,4,23.994,0.214,0.516,,24.723,
rows,planned macro power,fakeram_256x128,8,0.000,0.000,0.000,40.000,40.000,
rows,planned macro power,fakeram_256x64,4,0.000,0.000,0.000,12.000,12.000,
rows,planned macro power,fakeregfile_128x64,4,0.000,0.000,0.000,16.000,16.000,
rows,tile copies,wgrad_tile,8,0.000,0.000,0.000,127.784,127.784,
rows,total,,1288023,83.774,24.429,2.075,195.784,306.062,
units,tiles,tile copies,8,0.000,0.000,0.000,127.784,127.784,0.000
units,gradient RAM,u_gradient_ram,5604,24.329,3.087,1.032,40.000,68.448,2.776
units,banks,u_accumulate.g_bank[*],3134,24.490,0.983,0.516,16.000,41.989,0.543
units,activation RAM,u_activation_ram,721,12.044,0.698,0.516,12.000,25.258,0.478
units,reduction,u_accumulate.g_channel[*].u_channel.u_reduce*,30024,13.099,9.300,0.005,,22.404,4.023
units,clock tree,flat clock-network cells,488,2.204,4.497,0.002,,6.702,0.000
units,feeder,u_feeder,6307,1.848,3.407,0.001,,5.256,2.805
units,accumulate,u_accumulate.g_channel[*] (the rest),8221,3.560,1.691,0.001,,5.253,0.281
units,input stream,u_input_stream,2809,1.015,0.416,0.000,,1.432,0.218
units,accumulate control,"u_accumulate (outside channels, banks and drain)",1031,0.469,0.114,0.000,,0.584,0.039
units,drain,u_accumulate.u_drain,2221,0.154,0.076,0.000,,0.231,0.071
units,job control,u_job_control,694,0.206,0.008,0.000,,0.214,0.000
units,sequencer,u_sequencer,398,0.143,0.016,0.000,,0.160,0.001
units,tile ports,flat cells that drive tile pins,291,0.019,0.119,0.000,,0.139,0.139
units,spare cells,spare_*,693,0.104,0.000,0.000,,0.104,0.000
units,engine registers,u_registers,680,0.052,0.001,0.000,,0.053,0.000
units,crossings,"u_*_crossing, u_*_sync",90,0.031,0.003,0.000,,0.034,0.003
units,ports,flat cells that drive top ports,372,0.002,0.012,0.000,,0.014,0.014
units,top level,flat registers of the top,4,0.003,0.000,0.000,,0.003,0.000
units,"tie, fill and tap cells",physical cells,1224233,0.000,0.000,0.000,,0.000,0.000
units,total,,1288023,83.774,24.429,2.075,195.784,306.062,11.392
