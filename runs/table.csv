run,level,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),overflow,DRC count,area (um2),record
feedline-synth-1,eq_feedline,synthesis,,,,,,700561,feedline_first_synthesis.rst
top-synth-1,eq_top,synthesis,,,,,,436366,
feedline-place-1,eq_feedline,placement,-0.481,-25.374,-0.602,,,761328,feedline_place.rst
feedline-place-2,eq_feedline,placement,-0.001,-0.001,-0.543,,,760533,feedline_place.rst
feedline-synth-2,eq_feedline,synthesis,,,,,,560170,feedline_first_synthesis.rst
feedline-place-3,eq_feedline,placement,0.207,0.000,-0.599,,,614955,feedline_place.rst
feedline-place-4,eq_feedline,placement,0.207,0.000,-0.599,,,614955,top_place.rst
top-synth-2,eq_top,synthesis,,,,,,437924,top_place.rst
top-place-1,eq_top,placement,0.229,0.000,-0.629,,,,top_place.rst
top-place-2,eq_top,placement,0.212,0.000,-0.631,,,499067,top_place.rst
feedline-route-1,eq_feedline,detailed route,,,,223,0,623978,feedline_route.rst
feedline-route-2,eq_feedline,final,0.054,0.000,0.091,43,0,623925,feedline_route.rst
feedline-route-3,eq_feedline,final,0.116,0.000,0.096,36,0,621521,feedline_route.rst
top-route-1,eq_top,global route,,,,,,,top_route.rst
top-route-2,eq_top,final,-0.058,-0.058,-0.118,4758,0,523758,top_route.rst
top-route-3,eq_top,final,0.022,0.000,-0.094,1598,0,525390,top_route.rst
feedline-route-4,eq_feedline,final,0.117,0.000,0.096,36,0,621387,feedline_signoff.rst
top-route-4,eq_top,final,0.041,0.000,0.074,1506,0,,top_clocks_ports.rst
top-route-5,eq_top,final,0.035,0.000,0.071,1247,4,528642,top_signoff.rst
