name,figure,value
lazarette_jd,bench_detect_cycles,56755
lazarette_jd,bench_lanes,12
lazarette_jd,cell_area_um2,3.34066e+06
lazarette_jd,core_area_um2,7.57901e+06
lazarette_jd,detect_lane_cycles,681060
lazarette_jd,die_area_um2,7.65212e+06
lazarette_jd,excepted_endpoints,9762
lazarette_jd,exceptions,12
lazarette_jd,hold_slack_ns,0.073407
lazarette_jd,max_delays_ns,7.8125
lazarette_jd,period_ns,7.8125
lazarette_jd,power_mw,130.851
lazarette_jd,setup_slack_ns,-1.16416
lazarette_jd,synth_cells,173135
lazarette_jd,timed_endpoints,152113
lazarette_jd,wire_length_um,1.41127e+07
