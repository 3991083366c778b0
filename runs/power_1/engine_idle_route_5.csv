table,group,row,cells,internal_mw,switching_mw,leakage_mw,added_mw,total_mw,buffers_mw
rows,clock network,clock gates,114,0.065,0.000,0.000,,0.065,
rows,clock network,clock-tree buffers and inverters,488,0.860,1.544,0.002,,2.406,
rows,registers,registers,11858,1.115,0.000,0.004,,1.119,
rows,combinational logic,logic (not buffers),31523,0.000,0.000,0.005,,0.005,
rows,buffers,repair,11555,0.000,0.000,0.004,,0.004,
rows,buffers,hold,6790,0.000,0.000,0.000,,0.000,
rows,buffers,port,485,0.000,0.000,0.000,,0.000,
rows,buffers,other buffers,0,0.000,0.000,0.000,,0.000,
rows,spare cells,spare flops,77,0.104,0.000,0.000,,0.104,
rows,spare cells,spare logic,616,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",filler,1220122,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",tapcell,4110,0.000,0.000,0.000,,0.000,
rows,"tie, fill and tap cells",tiehi,261,0.000,0.000,0.000,,0.000,
rows,SRAM views,fakeram_256x128,8,23.911,0.000,1.031,,24.942,
rows,SRAM views,fakeram_256x64,4,11.956,0.000,0.516,,12.471,
rows,SRAM views,fakeregfile_128x64,4,23.911,0.000,0.516,,24.427,
rows,planned macro power,fakeram_256x128,8,0.000,0.000,0.000,40.000,40.000,
rows,planned macro power,fakeram_256x64,4,0.000,0.000,0.000,12.000,12.000,
rows,planned macro power,fakeregfile_128x64,4,0.000,0.000,0.000,16.000,16.000,
rows,tile copies,wgrad_tile,8,0.000,0.000,0.000,1.892,1.892,
rows,total,,1288023,61.921,1.544,2.079,69.892,135.436,
units,gradient RAM,u_gradient_ram,5604,23.911,0.000,1.033,40.000,64.944,0.002
units,banks,u_accumulate.g_bank[*],3134,23.913,0.000,0.516,16.000,40.429,0.000
units,activation RAM,u_activation_ram,721,11.956,0.000,0.516,12.000,24.471,0.000
units,clock tree,flat clock-network cells,488,0.860,1.544,0.002,,2.406,0.000
units,tiles,tile copies,8,0.000,0.000,0.000,1.892,1.892,0.000
units,accumulate control,"u_accumulate (outside channels, banks and drain)",1031,0.373,0.000,0.000,,0.373,0.000
units,feeder,u_feeder,6307,0.235,0.000,0.002,,0.237,0.001
units,sequencer,u_sequencer,398,0.131,0.000,0.000,,0.131,0.000
units,input stream,u_input_stream,2809,0.121,0.000,0.001,,0.121,0.000
units,job control,u_job_control,694,0.116,0.000,0.000,,0.116,0.000
units,spare cells,spare_*,693,0.104,0.000,0.000,,0.104,0.000
units,drain,u_accumulate.u_drain,2221,0.066,0.000,0.000,,0.066,0.000
units,engine registers,u_registers,680,0.050,0.000,0.000,,0.050,0.000
units,crossings,"u_*_crossing, u_*_sync",90,0.031,0.000,0.000,,0.031,0.000
units,reduction,u_accumulate.g_channel[*].u_channel.u_reduce*,30024,0.024,0.000,0.006,,0.031,0.001
units,accumulate,u_accumulate.g_channel[*] (the rest),8221,0.029,0.000,0.002,,0.031,0.000
units,top level,flat registers of the top,4,0.003,0.000,0.000,,0.003,0.000
units,ports,flat cells that drive top ports,372,0.000,0.000,0.000,,0.000,0.000
units,tile ports,flat cells that drive tile pins,291,0.000,0.000,0.000,,0.000,0.000
units,"tie, fill and tap cells",physical cells,1224233,0.000,0.000,0.000,,0.000,0.000
units,total,,1288023,61.921,1.544,2.079,69.892,135.436,0.005
