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
azdec_eco1,bench_cycles,6486
azdec_eco1,bench_in_msps,310.078
azdec_eco1,bench_in_msps_short,310.078
azdec_eco1,cell_area_um2,1.7871e+06
azdec_eco1,core_area_um2,4.05031e+06
azdec_eco1,die_area_um2,4.14405e+06
azdec_eco1,excepted_endpoints,2802
azdec_eco1,exceptions,20
azdec_eco1,hold_slack_ns,0.075287
azdec_eco1,max_delays_ns,6.45
azdec_eco1,period_ns,6.45
azdec_eco1,power_mw,187.115
azdec_eco1,setup_slack_ns,0.138932
azdec_eco1,synth_cells,117366
azdec_eco1,timed_endpoints,53823
azdec_eco1,wire_length_um,5.80524e+06
