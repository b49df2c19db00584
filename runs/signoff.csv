name,figure,value
azdec,bench_cycles,6416
azdec,bench_in_msps,310.078
azdec,bench_in_msps_short,310.078
azdec,cell_area_um2,1.78319e+06
azdec,core_area_um2,4.05031e+06
azdec,die_area_um2,4.14405e+06
azdec,excepted_endpoints,2758
azdec,exceptions,20
azdec,hold_slack_ns,0.073515
azdec,max_delays_ns,6.45
azdec,period_ns,6.45
azdec,power_mw,188.498
azdec,setup_slack_ns,0.174646
azdec,synth_cells,116981
azdec,timed_endpoints,53713
azdec,wire_length_um,5.76429e+06
