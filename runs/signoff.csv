name,figure,value
cdm,bench_bank_latency_max,6
cdm,bench_bank_latency_spread,0
cdm,bench_site_rate_pct,97.33
cdm,cell_area_um2,21817.3
cdm,core_area_um2,70253.2
cdm,die_area_um2,72576.2
cdm,die_aspect,1.24564
cdm,excepted_endpoints,480
cdm,exceptions,10
cdm,hold_slack_ns,0.007985
cdm,max_delays_ns,0.8889
cdm,period_ns,0.8889
cdm,power_mw,134.964
cdm,setup_slack_ns,0.012173
cdm,synth_cells,151379
cdm,timed_endpoints,90016
cdm,wire_length_um,1.28398e+06
