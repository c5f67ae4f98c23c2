name,figure,value
npd,bench_lanes,1
npd,bench_search_cycles,49215
npd,bench_slot_cycles,15.992
npd,cell_area_um2,751085
npd,core_area_um2,3.65095e+06
npd,die_area_um2,3.67318e+06
npd,excepted_endpoints,8
npd,exceptions,10
npd,hold_slack_ns,0.088134
npd,max_delays_ns,8.7
npd,period_ns,8.7
npd,power_mw,25.5213
npd,setup_slack_ns,0.431557
npd,slot_cycles_times_lanes,15.992
npd,synth_cells,46352
npd,timed_endpoints,23477
npd,wire_length_um,2.76166e+06
