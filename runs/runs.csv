run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization,note
lanes6_ring,place,-326.5,-276333,6.6,0.099,0,39617,155283,0.60,first placement at six lanes
lanes6_ring,scan,-668.2,-401732,12.8,,0,41048,155323,0.63,exceptions read before the flop swap
lanes6_ring,scan,-2555.8,-19196906,12.8,,0,41500,157213,0.63,scan_en buffered as a chain by slew repair
lanes6_ring,scan,-573.0,-498738,12.8,,0,41520,159282,0.63,fanout limit of 24 on every net
lanes6_ring,scan,-403.1,-349076,12.8,,0,41149,156143,0.63,scan_en tree by location
lanes6_rework,place,-380.9,-350727,6.5,0.100,0,38509,147158,0.59,RTL after the reorder buffer and division rework
lanes6_rework,scan,-399.2,-427816,12.5,,0,39980,148030,0.61,scan_en tree by location
lanes6_rework,global route,-448.7,-484233,,0,,39980,148030,0.61,congestion estimate on the scan database
frozen,place,-2.8,-3,6.4,,0,39503,147992,0.56,frozen RTL; no crossbar region; repair after global placement
frozen,scan,-74.3,-3363,12.4,,0,41171,148919,0.59,16 chains stitched by location
frozen,clock tree,-1.1,-1,-24.6,,0,42553,163663,0.61,9602 hold buffers; hold left on scan hops between branches
frozen,global route,-64.6,-4394,-28.2,0,,42553,163663,0.61,first route; about 70 scan enable pins over the slew limit
frozen,global route,-1.8,-2,14.6,0,,42647,164818,0.61,repair on the global routes
frozen,detailed route,,,,0,0,,164818,0.61,no router violation after 5 iterations; peak memory 47.7 GB
frozen,sign-off,0.2,,-0.1,0,0,22340,164818,0.61,whole run both modes: fails ir (9.5%), hold 0.12 ps, 5 slew pins, 42 clock slew pins
closure,place,-2.8,-3,6.4,,0,39503,147992,0.56,new grid above M2; placement as in run frozen
closure,scan,-74.3,-3363,,,0,41171,,0.59,scan as in run frozen
closure,clock tree,0.0,0,15.0,,0,42065,156916,0.60,SRAM leaves and leaf split; scan restitched by leaf; 4346 hold buffers (9602 in run frozen)
closure,global route,-0.95,-1.5,7.0,0,,42117,157444,0.60,repair on the global routes; first route -45.5 ps and hold -8.1 ps
closure,detailed route,,,,0,0,,,0.60,no router violation after 8 iterations (46,548 after the first) in 59 min on 12 threads; peak memory 38.5 GB (47.7 GB in run frozen)
closure,sign-off,,,,0,,,157509,0.60,second whole run both modes (partial at landing): slack pass; ir VDD 1.48% VSS 1.39%; 1 clock pin 76.3 ps; 26 slew pins 350.8 ps; lvs/drc fail on missing router patches
closure,ECO 3,10.6,0,6.6,0,0,42123,157505,0.60,database written before the second extraction (lvs and drc pass); 16 signal nets split on extracted slew; left 2 slew pins (383.6 ps) at a clone whose input wire grew to 254 um and the lone ring leaf (76.5 ps at SS)
closure,ECO 4,12.2,0,7.2,0,0,42124,157510,0.60,signal splits after repair_design on unchanged nets only; lone ring leaf buffer moved to its register; no slew pin over 320 ps in the flow's extracted timing (worst 275.7 ps); router 0 violations after 8 iterations
closure,final sign-off,12.2,0,8.0,0,0,42124,157510,0.60,whole run both modes on the fourth ECO's database: SIGNOFF PASS (30 passed); drop VDD 1.48% VSS 1.39%; clock slew 51.6 ps; worst slew 275.7 ps; 135.0 mW; own checks 6 of 6
closure,release sign-off,12.2,0,8.0,0,0,42124,157510,0.60,signoff run --release on commit 0692e2f: SIGNOFF PASS (31 passed; record 19 of 19 within bounds); release 1.0
rebuild,clock tree,-2.3,-3,12.7,,0,42105,157364,0.60,new build folder; stages before it equal to the closure run's bit for bit; 218 lane pad buffers; lane spread 19.6 to 24.8 ps at SS; 4445 hold buffers
rebuild,global route,-7.8,-11,14.5,0,,42146,157752,0.60,repair on the global routes; first route -87.4 ps
rebuild,detailed route,,,,0,0,,157752,0.60,45863 markers after the first iteration and none after the sixth; 56 min on 12 threads
closure,detailed route repeat,,,,0,0,,,0.60,second route of the closure run's global route database: equal database (sha256) and markers per iteration; 56 min; 38.7 GB
closure,ECO pass study,6.8,0,8.0,0,0,,,0.60,one pass of the new ECO stage on the closure run's routed database: 136 cells and 297 nets touched; route of those nets kept every other wire; 35 min; 39.6 GB
rebuild,ECO,10.5,0,7.4,0,0,,,0.60,one pass: -10.06 ps setup and -31.12 ps hold before; 74 cells and 143 nets; route stopped once on DRT-1231 and ran again with that net ripped up (42.5 GB); accepted at the second check
release-1.0.1,clock tree,-5.4,-9,13.8,,,,,0.60,clean build; 218 lane pad buffers and 4445 hold buffers; equal database (sha256 f064a75d) in a second clean build folder and in the rebuild's two runs
release-1.0.1,global route,-3.4,-4,14.4,0,,,,0.60,first route -59.2 ps setup and -6.9 ps hold; 320 hold buffers; equal database in a second clean build folder
release-1.0.1,detailed route,,,,0,0,,,0.60,46514 markers after the first iteration and none after the eighth; 60 min on 12 threads; 39.4 GB
release-1.0.1,ECO,9.8,0,7.3,0,0,,,0.60,one pass from +4.44 ps setup and -23.69 ps hold; 63 cells and 131 nets; route 32 min and 42.1 GB; a second route session gave an equal database (sha256 8d185b4a)
release-1.0.1,sign-off,9.8,0,10.3,0,0,21850,157877,0.60,SIGNOFF_RECORD=1 make signoff on commit 6d22ad3: SIGNOFF PASS with 30 checks passed and the own checks 7 of 7
ci-chains,scan,,,,,,,,0.59,"CI flow on a clean clone of commit eaa734c, global placement without its timing-driven passes; floorplan check passed at the floorplan, global and scan levels; all of CI 1122 s"
