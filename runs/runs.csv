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
