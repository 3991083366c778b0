table,group,row,cells,internal_mw,switching_mw,leakage_mw,added_mw,total_mw,buffers_mw
rows,clock network,clock gates,114,0.299,0.475,0.000,,0.774,
rows,clock network,clock-tree buffers and inverters,631,2.563,4.498,0.002,,7.063,
rows,registers,registers,11858,17.539,4.071,0.004,,21.614,
rows,combinational logic,logic (not buffers),31434,2.011,4.727,0.002,,6.740,
rows,buffers,repair,10445,1.060,8.976,0.002,,10.039,
rows,buffers,hold,5875,0.498,0.581,0.000,,1.079,
rows,buffers,port,483,0.025,0.069,0.000,,0.094,
rows,buffers,other buffers,1,0.000,0.002,0.000,,0.002,
rows,spare cells,spare flops,77,0.103,0.000,0.000,,0.103,
rows,spare cells,spare logic,616,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",filler,1223217,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",tapcell,4110,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",tiehi,261,0.000,0.000,0.000,,0.000,
rows,SRAM views,fakeram_256x128,8,24.002,0.529,1.031,,25.562,
rows,SRAM views,fakeram_256x64,4,11.974,0.042,0.516,,12.532,
rows,SRAM views,fakeregfile_128x64,4,23.994,0.216,0.516,,24.725,
rows,planned macro power,fakeram_256x128,8,0.000,0.000,0.000,40.000,40.000,
rows,planned macro power,fakeram_256x64,4,0.000,0.000,0.000,12.000,12.000,
rows,planned macro power,fakeregfile_128x64,4,0.000,0.000,0.000,16.000,16.000,
rows,tile copies,wgrad_tile,8,0.000,0.000,0.000,127.056,127.056,
rows,total,,1289146,84.069,24.186,2.073,195.056,305.384,
units,tiles,tile copies,8,0.000,0.000,0.000,127.056,127.056,0.000
units,gradient RAM,u_gradient_ram,4761,24.294,2.997,1.032,40.000,68.323,2.653
units,banks,u_accumulate.g_bank[*],3013,24.475,1.001,0.516,16.000,41.992,0.548
units,activation RAM,u_activation_ram,767,12.063,0.720,0.516,12.000,25.298,0.722
units,reduction,u_accumulate.g_channel[*].u_channel.u_reduce*,28451,13.005,9.120,0.004,,22.129,3.621
units,clock tree,flat clock-network cells,631,2.563,4.498,0.002,,7.063,0.000
units,accumulate,u_accumulate.g_channel[*] (the rest),8369,3.585,1.703,0.001,,5.289,0.328
units,feeder,u_feeder,6217,1.834,3.422,0.001,,5.257,2.790
units,input stream,u_input_stream,3233,1.063,0.381,0.001,,1.445,0.285
units,accumulate control,"u_accumulate (outside channels, banks and drain)",1053,0.468,0.100,0.000,,0.568,0.024
units,drain,u_accumulate.u_drain,2061,0.157,0.068,0.000,,0.225,0.068
units,job control,u_job_control,720,0.207,0.008,0.000,,0.215,0.001
units,sequencer,u_sequencer,398,0.143,0.017,0.000,,0.160,0.001
units,tile ports,flat cells that drive tile pins,287,0.021,0.135,0.000,,0.157,0.157
units,spare cells,spare_*,693,0.103,0.000,0.000,,0.104,0.000
units,engine registers,u_registers,683,0.052,0.001,0.000,,0.053,0.000
units,crossings,"u_*_crossing, u_*_sync",84,0.031,0.000,0.000,,0.031,0.000
units,ports,flat cells that drive top ports,386,0.002,0.014,0.000,,0.016,0.016
units,top level,flat registers of the top,3,0.003,0.000,0.000,,0.003,0.000
units,"tie, fill and tap cells",physical cells,1227328,0.000,0.000,0.000,,0.000,0.000
units,total,,1289146,84.069,24.186,2.073,195.056,305.384,11.213
