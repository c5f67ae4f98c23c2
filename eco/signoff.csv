name,figure,value
npd-1.1,bench_lanes,1
npd-1.1,bench_search_cycles,49215
npd-1.1,bench_slot_cycles,15.992
npd-1.1,cell_area_um2,751085
npd-1.1,core_area_um2,3.65095e+06
npd-1.1,die_area_um2,3.67318e+06
npd-1.1,excepted_endpoints,8
npd-1.1,exceptions,10
npd-1.1,hold_slack_ns,0.08814
npd-1.1,max_delays_ns,8.7
npd-1.1,period_ns,8.7
npd-1.1,power_mw,25.5226
npd-1.1,setup_slack_ns,0.294024
npd-1.1,slot_cycles_times_lanes,15.992
npd-1.1,synth_cells,46450
npd-1.1,timed_endpoints,23481
npd-1.1,wire_length_um,2.76754e+06
