name,figure,value
cdm,bench_bank_latency_max,6
cdm,bench_bank_latency_spread,0
cdm,bench_site_rate_pct,97.33
cdm,cell_area_um2,21850.3
cdm,core_area_um2,70253.2
cdm,die_area_um2,72576.2
cdm,die_aspect,1.24564
cdm,excepted_endpoints,480
cdm,exceptions,10
cdm,hold_slack_ns,0.010276
cdm,max_delays_ns,0.8889
cdm,period_ns,0.8889
cdm,power_mw,135.027
cdm,setup_slack_ns,0.009771
cdm,synth_cells,151379
cdm,timed_endpoints,90016
cdm,wire_length_um,1.28464e+06
