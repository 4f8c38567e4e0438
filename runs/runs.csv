run,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,commit
place_1,icm_slice,detailed placement,+29.6,0,not timed,not routed,not routed,7702,e05a1b8
place_1,icm_quadrant,detailed placement,+10.5,0,not timed,not routed,not routed,63625,e05a1b8
route_slice_1,icm_slice,final (routed and filled),-2.9,-2.9,-6.3,0,0 (router),8089,40ad643
eco_slice_1,icm_slice,ECO repaired; reroute stopped unfinished,+6.0,0,+8.0,not routed,not routed,8113,7e8e44d
route_quadrant_1,icm_quadrant,global route; detailed route stopped at pass 3,+4.1,0,+9.3,0,not routed,63901,7e8e44d
