table,group,row,cells,internal_mw,switching_mw,leakage_mw,added_mw,total_mw,buffers_mw
rows,clock network,clock gates,114,0.252,0.308,0.000,,0.560,
rows,clock network,clock-tree buffers and inverters,460,2.138,4.594,0.002,,6.733,
rows,registers,registers,11857,17.478,2.124,0.004,,19.606,
rows,combinational logic,logic (not buffers),31332,2.068,3.419,0.004,,5.491,
rows,buffers,repair,30703,5.306,13.736,0.015,,19.058,
rows,buffers,hold,11892,0.927,0.745,0.000,,1.672,
rows,buffers,port,480,0.035,0.082,0.000,,0.117,
rows,buffers,other buffers,1,0.000,0.002,0.000,,0.002,
rows,spare cells,spare flops,85,0.113,0.000,0.000,,0.113,
rows,spare cells,spare logic,680,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",filler,1262728,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",tapcell,4386,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",tiehi,261,0.000,0.000,0.000,,0.000,
rows,SRAM views,fakeram_256x128,8,24.002,0.531,1.031,,25.564,
rows,SRAM views,fakeram_256x64,4,11.974,0.098,0.516,,12.588,
rows,SRAM views,fakeregfile_128x64,4,23.994,0.207,0.516,,24.716,
rows,planned macro power,fakeram_256x128,8,0.000,0.000,0.000,40.000,40.000,
rows,planned macro power,fakeram_256x64,4,0.000,0.000,0.000,12.000,12.000,
rows,planned macro power,fakeregfile_128x64,4,0.000,0.000,0.000,16.000,16.000,
rows,tile copies,wgrad_tile,8,0.000,0.000,0.000,133.043,133.043,
rows,total,,1355003,88.287,25.845,2.088,201.043,317.263,
units,tiles,tile copies,8,0.000,0.000,0.000,133.043,133.043,0.000
units,gradient RAM,u_gradient_ram,9004,25.169,3.522,1.039,40.000,69.730,4.090
units,banks,u_accumulate.g_bank[*],3821,24.640,1.031,0.516,16.000,42.187,0.911
units,activation RAM,u_activation_ram,1589,12.265,0.933,0.516,12.000,25.714,1.034
units,reduction,u_accumulate.g_channel[*].u_channel.u_reduce*,39757,15.101,9.757,0.007,,24.865,8.831
units,clock tree,flat clock-network cells,460,2.138,4.594,0.002,,6.733,0.000
units,feeder,u_feeder,9383,2.649,3.297,0.003,,5.949,3.831
units,accumulate,u_accumulate.g_channel[*] (the rest),11140,3.855,1.741,0.002,,5.598,1.022
units,input stream,u_input_stream,3501,1.092,0.345,0.001,,1.439,0.372
units,accumulate control,"u_accumulate (outside channels, banks and drain)",1335,0.492,0.108,0.000,,0.601,0.080
units,tile ports,flat cells that drive tile pins,1726,0.161,0.399,0.000,,0.561,0.561
units,drain,u_accumulate.u_drain,2572,0.170,0.080,0.001,,0.251,0.093
units,job control,u_job_control,834,0.207,0.008,0.000,,0.215,0.002
units,sequencer,u_sequencer,501,0.147,0.019,0.000,,0.166,0.011
units,spare cells,spare_*,771,0.113,0.000,0.000,,0.113,0.000
units,engine registers,u_registers,936,0.052,0.001,0.000,,0.053,0.000
units,crossings,"u_*_crossing, u_*_sync",110,0.031,0.000,0.000,,0.031,0.000
units,ports,flat cells that drive top ports,435,0.003,0.008,0.000,,0.011,0.011
units,top level,flat registers of the top,5,0.003,0.000,0.000,,0.003,0.000
units,"tie, fill and tap cells",physical cells,1267115,0.000,0.000,0.000,,0.000,0.000
units,total,,1355003,88.287,25.845,2.088,201.043,317.263,20.849
