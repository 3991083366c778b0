run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile-route-1,b561f9d,tile,place,-19.9,-2280.2,20.2,,,3280
tile-route-1,b561f9d,tile,cts,0.7,0.0,10.0,,,3322
tile-route-1,b561f9d,tile,global_route,7.0,0.0,10.2,0,,3356
tile-route-1,b561f9d,tile,detailed_route,11.6,0.0,5.0,0,0,3356
tile-route-1,b561f9d,tile,signoff,31.0,0.0,5.5,0,0,3356
tile-route-2,b561f9d,tile,cts,0.8,0.0,7.1,,,3361
tile-route-2,b561f9d,tile,global_route,0.4,0.0,7.7,0,,3369
tile-route-2,b561f9d,tile,detailed_route,2.4,0.0,5.2,0,0,3369
tile-eco-1,b561f9d,tile,eco,12.0,0.0,9.0,0,0,3376
tile-eco-1,b561f9d,tile,signoff,24.8,0.0,12.7,,,3376
engine-route-1,076b5cf,top,cts,4.6,0.0,-3.8,,,7078
engine-route-1,076b5cf,top,global_route,16.8,0.0,-7.2,0,,8908
engine-route-1,076b5cf,top,detailed_route,29.1,0.0,-3.5,0,0,8908
engine-route-2,076b5cf,top,cts,-0.1,-0.1,9.4,,,7168
engine-route-2,076b5cf,top,global_route,-4.4,-6.9,6.6,0,,8985
engine-route-2,076b5cf,top,detailed_route,2.9,0.0,11.6,0,0,8985
tile-place-1,e21b4d2,tile,place,-19.9,-2280.2,20.2,,,3280
engine-place-1,b02bfb7,top,place,-94.0,-1089.0,,,,7163
engine-place-2,076b5cf,top,place,-38.6,-132.4,,,,7297
ci-dry-1,9ecb2ca,top,detailed_route,-0.1,-0.1,28.5,0,0,
ci-dry-1,9ecb2ca,tile,detailed_route,11.6,0.0,13.1,0,0,
engine-route-3,3d84fb4,top,cts,-1.9,-1.9,6.7,,,
engine-route-3,3d84fb4,top,global_route,-6.7,-15.8,4.5,2,,
engine-route-3,3d84fb4,top,detailed_route,1.2,0.0,9.9,,0,
tile-route-3,d15580e,tile,cts,0.7,0.0,10.0,,,
tile-route-3,d15580e,tile,global_route,7.0,0.0,10.2,0,,
tile-route-3,d15580e,tile,detailed_route,11.6,0.0,5.0,,0,3356
tile-signoff-1,d15580e,tile,signoff,31.0,0.0,5.5,,0,3327
engine-route-4,e497d4c,top,detailed_route,9.6,0.0,2.7,,0,
engine-route-5,a7e8d2a,top,cts,-45.4,-149.2,4.7,,,
engine-route-5,a7e8d2a,top,global_route,4.8,0.0,1.5,2,,
engine-route-5,a7e8d2a,top,detailed_route,8.9,0.0,5.1,,0,
engine-signoff-2,a7e8d2a,top,signoff,16.5,0.0,9.1,,0,8775
engine-route-6,67a9f91,top,cts,-0.2,-0.2,7.5,,,
engine-route-6,67a9f91,top,global_route,0.3,0.0,9.0,2,,
engine-route-6,67a9f91,top,detailed_route,6.2,0.0,11.6,,0,
tile-signoff-2,8dd2a6a,tile,signoff,31.0,0.0,5.5,,0,3327
engine-signoff-3,8dd2a6a,top,signoff,10.6,0.0,12.1,,0,8791
tile-route-4,91670a8,tile,global_route,7.9,0.0,5.9,0,,
tile-route-4,91670a8,tile,detailed_route,12.7,0.0,6.5,,0,4187
engine-route-7,91670a8,top,detailed_route,0.1,0.0,6.5,1,725,
engine-route-8,91670a8,top,detailed_route,-25.8,-261.8,7.7,95,0,
engine-route-9,91670a8,top,global_route,14.1,0.0,19.8,80,,
engine-route-9,91670a8,top,detailed_route,16.4,0.0,5.5,,0,10130
tile-signoff-3,91670a8,tile,signoff,19.9,0.0,10.9,,0,4187
engine-signoff-4,14e70cc,top,signoff,4.2,0.0,6.5,,0,10130
engine-route-10,e12bb4a,top,place,-150.9,-264.7,,,,
engine-route-10,e12bb4a,top,cts,-55.0,-65.5,30.0,,,
engine-route-10,e12bb4a,top,global_route,27.9,0.0,24.3,51,,
engine-route-10,e12bb4a,top,detailed_route,41.0,0.0,12.2,,0,10665
tile-signoff-4,ad1e43e,tile,signoff,19.9,0.0,10.9,,0,4187
engine-signoff-5,ad1e43e,top,signoff,45.0,0.0,13.2,,0,10665
engine-route-11,5ab25fb,top,place,-174.7,-409.2,,,,
engine-route-11,5ab25fb,top,cts,-65.8,-1055.2,30.0,,,
engine-route-11,5ab25fb,top,global_route,6.7,0.0,21.4,0,,
engine-route-11,5ab25fb,top,detailed_route,19.3,0.0,21.6,,0,10636
tile-signoff-5,5ab25fb,tile,signoff,19.9,0.0,10.9,,0,4187
engine-signoff-6,5ab25fb,top,signoff,32.7,0.0,21.9,,0,10508
eco-1,7b99535,top,eco_route,19.2,0.0,21.6,,0,10636
tile-signoff-6,7b99535,tile,signoff,19.9,0.0,10.9,,0,4187
eco-signoff-1,7b99535,top,signoff,32.7,0.0,21.9,,0,10508
power-route-1,0802896,tile,signoff_slack,9.8,,14.7,,,
power-route-1,0802896,top,signoff_slack,12.4,,11.4,,,
power-route-2,92c7890,tile,recover,7.4,0.0,10.5,,,
power-route-2,92c7890,tile,signoff_slack,11.5,,14.1,,,
power-route-2,92c7890,top,recover,12.1,,12.4,,,
power-route-2,92c7890,top,signoff_slack,11.6,,11.6,,,
power-route-3,f93c7d8,top,recover,30.8,,12.4,,,
power-route-3,f93c7d8,top,signoff_slack,13.1,,11.6,,,
power-route-4,98e167c,top,global_route,-50.3,,,,,
power-route-4,98e167c,top,recover,0.1,,12.2,,,
power-route-4,98e167c,top,signoff_slack,3.3,,11.2,,,
power-route-5,bb69a60,top,electrical,30.5,0.0,12.4,,0,
power-route-5,bb69a60,top,signoff_slack,13.1,,11.6,,,
power-route-6,fd78205,top,global_route,29.3,0.0,10.3,,,
power-route-6,fd78205,top,recover,28.9,,11.2,,,
power-route-6,fd78205,top,signoff_slack,28.9,,11.1,,,
tile-signoff-7,103e137,tile,signoff,11.5,0.0,14.1,,0,4169
engine-signoff-7,103e137,top,signoff,13.1,0.0,11.6,,0,8470
tile-signoff-8,2762d57,tile,signoff,11.5,0.0,14.1,,0,4169
engine-signoff-8,2762d57,top,signoff,13.1,0.0,11.6,,0,8470
rate-route-1,ec315ea,tile,final,-4.5,-9.7,11.0,0,0,4168
rate-route-1,ec315ea,top,final,-51.1,-107.8,9.0,,0,
rate-tile-t1,c48573d,tile,final,-0.2,-0.2,14.7,,0,4161
rate-tile-t2,c48573d,tile,final,-13.6,-13.6,10.5,,0,4181
rate-tile-t3,c48573d,tile,final,8.8,0.0,8.4,,0,4198
rate-route-2,641d9bb,tile,recover,3.6,0.0,10.0,0,0,4168
rate-route-2,641d9bb,top,recover,5.9,0.0,11.3,0,0,
rate-route-3,cbf10c2,top,recover,9.2,0.0,12.2,0,0,75525
tile-signoff-9,8cbfb45,tile,signoff,7.4,0.0,14.4,,0,4134
engine-signoff-9,8cbfb45,top,signoff,20.5,0.0,11.9,,0,8370
