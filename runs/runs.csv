run,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,commit
place_1,icm_slice,detailed placement,+29.6,0,not timed,not routed,not routed,7702,e05a1b8
place_1,icm_quadrant,detailed placement,+10.5,0,not timed,not routed,not routed,63625,e05a1b8
route_slice_1,icm_slice,final (routed and filled),-2.9,-2.9,-6.3,0,0 (router),8089,40ad643
