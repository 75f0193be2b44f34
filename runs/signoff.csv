name,figure,value
lazarette_jd,bench_detect_cycles,56756
lazarette_jd,bench_lanes,12
lazarette_jd,cell_area_um2,3.33462e+06
lazarette_jd,core_area_um2,7.57901e+06
lazarette_jd,detect_lane_cycles,681072
lazarette_jd,die_area_um2,7.65212e+06
lazarette_jd,excepted_endpoints,9766
lazarette_jd,exceptions,12
lazarette_jd,hold_slack_ns,0.089364
lazarette_jd,max_delays_ns,7.8125
lazarette_jd,period_ns,7.8125
lazarette_jd,power_mw,143.938
lazarette_jd,setup_slack_ns,0.231873
lazarette_jd,synth_cells,180237
lazarette_jd,timed_endpoints,154714
lazarette_jd,wire_length_um,1.37266e+07
