name,figure,value
azdec,bench_cycles,6486
azdec,bench_in_msps,310.078
azdec,bench_in_msps_short,310.078
azdec,cell_area_um2,1.80188e+06
azdec,core_area_um2,4.05031e+06
azdec,die_area_um2,4.14405e+06
azdec,excepted_endpoints,2798
azdec,exceptions,20
azdec,hold_slack_ns,0.048765
azdec,max_delays_ns,12.164
azdec,period_ns,6.45
azdec,power_mw,193.67
azdec,setup_slack_ns,0.71078
azdec,synth_cells,118027
azdec,timed_endpoints,54065
azdec,wire_length_um,6.60543e+06
azdec_175mhz,bench_cycles,6636
azdec_175mhz,bench_in_msps,350.018
azdec_175mhz,bench_in_msps_short,350.018
azdec_175mhz,cell_area_um2,1.80188e+06
azdec_175mhz,core_area_um2,4.05031e+06
azdec_175mhz,die_area_um2,4.14405e+06
azdec_175mhz,excepted_endpoints,2798
azdec_175mhz,exceptions,20
azdec_175mhz,hold_slack_ns,0.048765
azdec_175mhz,max_delays_ns,5.714
azdec_175mhz,period_ns,5.714
azdec_175mhz,power_mw,214.816
azdec_175mhz,setup_slack_ns,0.143489
azdec_175mhz,synth_cells,118027
azdec_175mhz,timed_endpoints,54065
azdec_175mhz,wire_length_um,6.60543e+06
azdec_eco2,bench_cycles,6521
azdec_eco2,bench_in_msps,310.078
azdec_eco2,bench_in_msps_short,310.078
azdec_eco2,cell_area_um2,1.80188e+06
azdec_eco2,core_area_um2,4.05031e+06
azdec_eco2,die_area_um2,4.14405e+06
azdec_eco2,excepted_endpoints,2814
azdec_eco2,exceptions,20
azdec_eco2,hold_slack_ns,0.048681
azdec_eco2,max_delays_ns,12.164
azdec_eco2,period_ns,6.45
azdec_eco2,power_mw,192.923
azdec_eco2,setup_slack_ns,0.710414
azdec_eco2,synth_cells,117802
azdec_eco2,timed_endpoints,54089
azdec_eco2,wire_length_um,6.61744e+06
azdec_eco2_175mhz,bench_cycles,6674
azdec_eco2_175mhz,bench_in_msps,350.018
azdec_eco2_175mhz,bench_in_msps_short,350.018
azdec_eco2_175mhz,cell_area_um2,1.80188e+06
azdec_eco2_175mhz,core_area_um2,4.05031e+06
azdec_eco2_175mhz,die_area_um2,4.14405e+06
azdec_eco2_175mhz,excepted_endpoints,2814
azdec_eco2_175mhz,exceptions,20
azdec_eco2_175mhz,hold_slack_ns,0.048681
azdec_eco2_175mhz,max_delays_ns,5.714
azdec_eco2_175mhz,period_ns,5.714
azdec_eco2_175mhz,power_mw,213.897
azdec_eco2_175mhz,setup_slack_ns,0.142976
azdec_eco2_175mhz,synth_cells,117802
azdec_eco2_175mhz,timed_endpoints,54089
azdec_eco2_175mhz,wire_length_um,6.61744e+06
azdec_eco3,bench_cycles,6521
azdec_eco3,bench_in_msps,310.078
azdec_eco3,bench_in_msps_short,310.078
azdec_eco3,cell_area_um2,1.80188e+06
azdec_eco3,core_area_um2,4.05031e+06
azdec_eco3,die_area_um2,4.14405e+06
azdec_eco3,excepted_endpoints,2886
azdec_eco3,exceptions,20
azdec_eco3,hold_slack_ns,0.048677
azdec_eco3,max_delays_ns,12.164
azdec_eco3,period_ns,6.45
azdec_eco3,power_mw,192.926
azdec_eco3,setup_slack_ns,0.710424
azdec_eco3,synth_cells,117979
azdec_eco3,timed_endpoints,54091
azdec_eco3,wire_length_um,6.61884e+06
azdec_eco3_175mhz,bench_cycles,6674
azdec_eco3_175mhz,bench_in_msps,350.018
azdec_eco3_175mhz,bench_in_msps_short,350.018
azdec_eco3_175mhz,cell_area_um2,1.80188e+06
azdec_eco3_175mhz,core_area_um2,4.05031e+06
azdec_eco3_175mhz,die_area_um2,4.14405e+06
azdec_eco3_175mhz,excepted_endpoints,2886
azdec_eco3_175mhz,exceptions,20
azdec_eco3_175mhz,hold_slack_ns,0.048677
azdec_eco3_175mhz,max_delays_ns,5.714
azdec_eco3_175mhz,period_ns,5.714
azdec_eco3_175mhz,power_mw,213.899
azdec_eco3_175mhz,setup_slack_ns,0.142926
azdec_eco3_175mhz,synth_cells,117979
azdec_eco3_175mhz,timed_endpoints,54091
azdec_eco3_175mhz,wire_length_um,6.61884e+06
