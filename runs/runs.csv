run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization,note
lanes6_ring,place,-326.5,-276333,6.6,0.099,0,39617,155283,0.60,first placement at six lanes
lanes6_ring,scan,-668.2,-401732,12.8,,0,41048,155323,0.63,exceptions read before the flop swap
lanes6_ring,scan,-2555.8,-19196906,12.8,,0,41500,157213,0.63,scan_en buffered as a chain by slew repair
lanes6_ring,scan,-573.0,-498738,12.8,,0,41520,159282,0.63,fanout limit of 24 on every net
lanes6_ring,scan,-403.1,-349076,12.8,,0,41149,156143,0.63,scan_en tree by location
lanes6_rework,place,-380.9,-350727,6.5,0.100,0,38509,147158,0.59,RTL after the reorder buffer and division rework
lanes6_rework,scan,-399.2,-427816,12.5,,0,39980,148030,0.61,scan_en tree by location
lanes6_rework,global route,-448.7,-484233,,0,,39980,148030,0.61,congestion estimate on the scan database
