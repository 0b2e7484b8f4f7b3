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
top-grt-r1,eq_top,global route,0.086,0.000,,3778,,,top_closure.rst
top-grt-r2,eq_top,global route,-0.031,-0.060,0.107,3533,,,top_closure.rst
top-grt-r3,eq_top,global route,0.104,0.000,0.113,3357,,,top_closure.rst
top-grt-r4,eq_top,global route,0.110,0.000,0.085,1620,,,top_closure.rst
top-route-r10,eq_top,final,0.049,0.000,0.271,1906,0,,top_closure.rst
feedline-route-s1,eq_feedline,final,0.027,0.000,0.319,,0,,top_closure.rst
top-route-r11,eq_top,final,-0.158,-0.850,0.271,4109,0,,top_closure.rst
top-route-r13,eq_top,final,0.033,0.000,0.160,5760,0,,top_closure.rst
top-route-r14,eq_top,final,0.035,0.000,0.271,1906,0,,top_closure.rst
top-route-r15,eq_top,final,0.036,0.000,0.222,1721,0,,top_closure.rst
top-route-r17,eq_top,final,0.088,0.000,0.089,2216,0,,top_closure.rst
feedline-route-s2,eq_feedline,final,0.052,0.000,0.100,,0,,top_closure.rst
top-route-s2,eq_top,final,-0.152,-0.578,-0.004,7514,0,,top_closure.rst
feedline-route-p1,eq_feedline,final,0.039,0.000,0.093,,0,,top_closure.rst
top-grt-p1,eq_top,global route,-0.005,-0.005,0.073,2160,,,top_closure.rst
top-route-d1,eq_top,final,0.059,0.000,0.067,2356,0,,top_closure.rst
top-route-g1,eq_top,final,-0.207,-1.807,0.055,5769,0,,top_closure.rst
feedline-route-g3,eq_feedline,final,0.037,0.000,0.081,,0,,top_closure.rst
top-route-g3,eq_top,final,-0.118,-0.555,0.069,6716,0,,top_closure.rst
top-route-g4,eq_top,final,0.068,0.000,0.069,,0,,top_closure.rst
top-route-g5,eq_top,final,-0.029,-0.029,0.085,,0,,top_closure.rst
top-route-g6,eq_top,final,-0.008,-0.008,0.093,,0,,top_closure.rst
top-route-g7,eq_top,final,0.079,0.000,0.080,6461,0,,top_closure.rst
top-route-g8,eq_top,final,0.086,0.000,0.104,6813,0,,top_closure.rst
top-route-g9,eq_top,final,0.085,0.000,0.087,,0,,top_closure.rst
top-route-g10,eq_top,final,0.079,0.000,0.078,6504,0,,top_closure.rst
top-route-s1,eq_top,final,0.104,0.000,0.066,2131,,,top_closure.rst
top-route-s2,eq_top,final,0.151,0.000,0.089,2156,,,top_closure.rst
top-route-s5,eq_top,final,0.122,0.000,0.087,2184,,,top_closure.rst
top-route-s6,eq_top,final,0.032,0.000,0.086,2184,,,top_closure.rst
top-route-t1,eq_top,global route,,,,1999,,,top_closure.rst
top-route-t2,eq_top,global route,,,,623,,,top_closure.rst
top-route-t3,eq_top,final,,,,3270,0,,top_closure.rst
top-route-t5,eq_top,final,,,,1765,0,,top_closure.rst
top-route-t7,eq_top,final,0.120,0.000,0.074,702,0,,top_closure.rst
top-route-t8,eq_top,final,0.112,0.000,0.074,702,0,,top_closure.rst
top-release-1-3,eq_top,final,0.112,0.000,0.074,702,0,359106,release_1_3_signoff.rst
feedline-release-1-4-eco,eq_feedline,final,0.052,0.000,0.088,,0,477632,release_1_4_eco.rst
top-release-1-4-eco,eq_top,final,0.112,0.000,0.074,,0,359531,release_1_4_eco.rst
feedline-release-1-4-release-bars,eq_feedline,final,0.052,0.000,0.088,,0,477632,release_1_4_signoff.rst
top-release-1-4-release-bars,eq_top,final,0.112,0.000,0.074,,0,359531,release_1_4_signoff.rst
feedline-release-1-4-choices-record,eq_feedline,final,0.054,0.000,0.088,,0,477033,release_1_4_signoff.rst
top-release-1-4-choices-record,eq_top,final,0.112,0.000,0.074,,0,359643,release_1_4_signoff.rst
feedline-release-1-4-choices-release-bars,eq_feedline,final,0.054,0.000,0.088,,0,477033,release_1_4_signoff.rst
top-release-1-4-choices-release-bars,eq_top,final,0.112,0.000,0.074,,0,359643,release_1_4_signoff.rst
top-release-1-5-one-eco-round,eq_top,final,-0.020,-0.020,0.089,,0,,release_1_5_signoff.rst
feedline-release-1-5-record,eq_feedline,final,0.098,0.000,0.092,,0,475776,release_1_5_signoff.rst
top-release-1-5-record,eq_top,final,0.128,0.000,0.089,1569,0,373534,release_1_5_signoff.rst
feedline-release-1-5-release-bars,eq_feedline,final,0.098,0.000,0.092,,0,475776,release_1_5_signoff.rst
feedline-release-1-5-gates-afee6f0,eq_feedline,final,-0.015,-0.015,0.098,,,,release_1_5_signoff.rst
top-release-1-5-gates-afee6f0,eq_top,final,0.106,0.000,-0.001,,,,release_1_5_signoff.rst
feedline-release-1-5-gates-edbf796,eq_feedline,final,0.049,0.000,0.097,,,,release_1_5_signoff.rst
top-release-1-5-gates-edbf796,eq_top,final,0.094,0.000,0.092,,,,release_1_5_signoff.rst
feedline-release-1-5-gates-dd06c26,eq_feedline,final,0.050,0.000,0.087,,,,release_1_5_signoff.rst
top-release-1-5-gates-dd06c26,eq_top,final,0.190,0.000,0.090,,,,release_1_5_signoff.rst
top-release-1-6-first-layout,eq_top,final,0.122,0.000,0.076,1589,0,,release_1_6_signoff.rst
top-release-1-6-branch-buf2,eq_top,final,0.043,0.000,0.090,1589,0,,release_1_6_signoff.rst
feedline-release-1-6-record,eq_feedline,final,0.041,0.000,0.086,,0,474418,release_1_6_signoff.rst
top-release-1-6-record,eq_top,final,0.127,0.000,0.090,1589,0,383869,release_1_6_signoff.rst
