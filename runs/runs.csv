run,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_mm2,cells,note
001_first_synthesis,556dabc,synthesis,-0.64,,,,,1.337,104117,synthesis estimate at the slow corner; first full-size netlist
002_first_placement,556dabc+timing edits (uncommitted),placement,-0.066,-0.127,-0.623,,,1.754,115147,slow corner 5% OCV ideal clocks; hold before clock tree
003_first_route,uncommitted,route,-1.346,-30.348,0.006,2899,0,1.719,125086,flow's extracted timing at slow and fast; sign-off setup -1.285 and shift hold -0.768
004_layers_and_modes,uncommitted,route,-0.699,-6.647,0.019,89,0,1.716,125341,TopMetal1 adjustment 0; both modes repaired; clk_reg delayed to clk_core's latency; port buffers
005_routed_repair,uncommitted,route,-0.273,-2.878,0.046,89,0,1.717,125351,repair on extracted wires; sign-off setup -0.163 on 9 ends; hold electrical antenna clocks pass
006_repair_margin,uncommitted,route,-0.239,-1.250,0.046,89,0,1.717,125367,routed repair margin 0.10 with every gain; sign-off setup -0.130 on 4 ends
007_new_netlist,uncommitted,route,0.091,0.000,0.033,76,0,1.721,125323,new RTL; routed repair margin 0.30; sign-off slack passes; rst_core_n without port buffer
008_port_buffers,uncommitted,route,0.108,0.000,0.028,23,0,1.721,125277,input ports keep their buffers; sign-off: 11 checks pass (setup +0.140 hold +0.016)
009_signoff,23060ee,signoff (whole),0.140,0.000,0.016,23,0,1.755,127951,clean checkout; sign-off figures; 27 checks pass; rtl killed for lack of memory
011_table_and_gaps,31e70b0,route,0.175,0.000,0.074,2,0,1.783,,case-form phasor table (RTL after freeze); 40 um macro gaps; sign-off routing antenna slack electrical clocks placement pass
012_signoff,9c9c7bc,signoff (whole),0.175,0.000,0.074,2,0,1.783,131944,project folder with lock; SIGNOFF PASS 29 checks; rtl passed inside in 988 s; recorded
013_release,5f5120f,signoff (whole; --release),0.175,0.000,0.074,2,0,1.783,131944,clean checkout with lock; SIGNOFF PASS 30 checks incl. record; views and view checks pass; release 1.0
014_route_marker,41cefbb,route (release 1.0 layout re-read),0.178,0.000,0.079,2,0,1.783,131944,the item left by the route is a loop of one net and no rule marker; route marker check added to CI
015_eco_stage,before e48ceda,ECO route (router's extraction),0.062,0.000,0.079,,0,,,ECO 1 stage runs a to f: fill-site placement; clustered tree joins; repair of new cells; 314 cells added; 0 moved
016_eco_layout,before e48ceda,signoff (ECO 1; logic timing layout decks; function),0.139,0.000,0.075,,0,1.787,,23 checks and the function group pass; frozen 314 added 0 moved; 876 nets rerouted; escaped names fixed
017_eco_signoff,before e48ceda,signoff (whole; ECO 1; --record),0.139,0.000,0.075,,0,1.787,,project folder with lock; SIGNOFF PASS azdec_eco1 30 checks incl. frozen and goals; own checks on the ECO layout pass
018_release,0909fce,signoff (whole; --release; both configurations),0.139,0.000,0.075,,0,1.787,,clean checkout with lock; SIGNOFF PASS azdec 30 and azdec_eco1 31 checks incl. record; release 1.0 DEF byte-equal to run 013; own checks and ECO view checks pass; 38 min alone; release 1.1
019_ci,0909fce,CI (.ci/run; clean clone; empty HOME),,,,,,,,ci: 17 passed 0 failed in 2031 s alone; new cases fail on release 1.0 RTL; DEFs equal to run 018
020_175mhz_first_placement,50ad684,placement (5.714 ns),-0.063,-0.172,,,,1.725,,release 1.1 RTL; given clock synthesis -0.647 on 565 ends; free-period synthesis with planned SRAM lead -0.063 on 3 ends; 67.3% placed
021_175mhz_closure,55f21fd,route (attempts a to j),0.154,0.000,0.099,24,0,,,SRAM lead buffers; margin 0.35 before routing; slew ECO; flow's extraction slow scaled 1.12; global route 24 tracks over adjusted capacity none short
022_signoff_both_grades,55f21fd,signoff (whole; both configurations; --record),0.129,0.000,0.052,,0,1.780,132416,project folder; SIGNOFF PASS azdec 29 checks (setup +0.834 at 6.45) and azdec_175mhz 29 checks (setup +0.129 at 5.714); own checks pass at both grades
023_extra_drc,55f21fd,drc with the kit's extra rules (one run),,,,,0,,,main and six extra decks 0 markers; 2994 s on one core; density not run; SRAMs black boxes
025_ci,c21f849,CI (.ci/run; clean clone; empty HOME),,,,,,,,ci: 15 passed 0 failed in about 2640 s with other runs beside it
024_release,d60ea52,signoff (whole; --release; both grades),0.129,0.000,0.052,,0,1.780,132416,clean checkout with lock; SIGNOFF PASS azdec 30 and azdec_175mhz 30 checks incl. record; DEF equal to run 022; own checks pass at both grades; saturation bench passes on the final netlist; 3253 s; release 2.0
026_ci,dd8b33f,CI (.ci/run; clean clone; empty HOME),,,,,,,,ci: 15 passed 0 failed in 2367 s alone
027_release_2_0_rebuild,d60ea52,flow (make gds; clean checkout),,,,,,,,release 2.0 rebuilt from a clean checkout; DEF md5 bcfa6da22ceed06c0e2fe75e7f214de9 equal to runs 022 and 024
028_decap_drc,d60ea52,drc of the decap fill (one run; --only drc),,,,,0,,,release 2.0 routed database finished with 32356 decap cells; front back and wells 0 items (M1.b included); 976 s; extra rules and density not run
029_spare_layout,0ae8994,flow to GDS with 61 spare clusters,0.077,0.000,0.088,20,0,,,flow's extraction; 134714 cells in the DEF without fill; placed 68.5%; chains up to 701; slew ECO 36 buffers; 155 MHz sign-off with plain fill SIGNOFF PASS 29 checks before the decap fill
030_signoff_release_2_1,0ae8994,signoff (whole; both configurations; --record),0.143,0.000,0.049,20,0,1.802,,project folder; SIGNOFF PASS azdec 29 checks (setup +0.711 at 6.45) and azdec_175mhz 29 checks (setup +0.143 at 5.714); own checks pass at both grades; figures committed as 9be84c0
031_release,9be84c0,signoff (whole; --release; both grades),0.143,0.000,0.049,,0,1.802,,clean checkout with lock; SIGNOFF PASS azdec 30 and azdec_175mhz 30 checks incl. record; DEF md5 ab1905cf equal to run 030; own checks pass at both grades; saturation bench passes on the final netlist in 4073 s; 4519 s; release 2.1
032_extra_drc,0ae8994,drc with the kit's extra rules (one run),,,,,0,,,release 2.1 layout; main and six extra decks 0 items; 4513 s on one core; density not run; SRAMs black boxes
033_ci,ecfa7d4,CI (.ci/run; clean clone; empty HOME),,,,,,,,ci: 16 passed 0 failed in 1399 s; two lanes under make -j 4; the release run's saturation bench and the extra DRC beside it for 13 min
034_eco2_stage,20d836c,ECO 2 stage (edit; held-wire route; four attempts),-0.457,-0.848,0.288,,0,,,175 MHz own timing; A1 -3.044 A2 -0.755 A3 -0.558 (2 route markers) A4 -0.457 (1 route marker; stage stops); no cell changed; no sign-off run
035_eco2_closure,39539bd,ECO 2 stage (three attempts; hand-mapped slices),0.285,0.000,0.150,,0,,,175 MHz own timing of the ECO endpoints; A5 +0.136 A6 +0.275 A7 +0.285 (rdata_q); event +0.672 carry +2.39; 168 nets rerouted; no cell changed; mask set Metal1-Metal5 and Via1-Via4
036_signoff_eco2,2c6c8bd,signoff (whole; azdec_eco2 and azdec_eco2_175mhz; --record),0.143,0.000,0.049,,0,1.802,,SIGNOFF PASS both (30 checks each); own checks pass at both grades; equivalence proof passes with the spare flops renamed; 168 nets rerouted; 4829 s
037_ci,da50e3d,CI (.ci/run; clean clone; empty HOME),,,,,,,,ci: 17 passed 0 failed in 1475 s; ECO 2 layout lane 428 s beside the 155 MHz layout checks; the run of 2c6c8bd failed on the ECO equivalence proof (no register partner)
039_views_power,1d5ff14,views timing summary and power of release 2.2 (make eco-views eco-timing-summary eco-power-corners),,,0.049,,,,,views and checks pass; abstract equal to release 2.1 pin by pin; power 192.9/213.9 mW typical; timing summary within 5 ps of sign-off
038_release,114d640,signoff (release; clean checkout; four configurations),0.143,0.000,0.049,,0,1.802,,SIGNOFF PASS azdec 30 azdec_175mhz 30 azdec_eco2 31 azdec_eco2_175mhz 31 incl. record; DEF md5 ab1905cf and 88c04c59; own checks pass; saturation bench passes on both final netlists; three sign-offs run by their targets after a stamp race (4703 s + 5304 s)
040_ci,8bc3eca,CI (.ci/run; clean clone; empty HOME),,,,,,,,ci: 17 passed 0 failed in 1442 s beside run 038; ECO DEF md5 88c04c59 again
041_ci_disk,1cd2523,CI (.ci/run; landing),,,,,,,,ci: 8 passed 9 failed in 711 s; simulator header and 6_final.odb not written; disk held 1.7 GB free after the session's build folders; disk check added in a7513f5
042_ci,a7513f5,CI (.ci/run; clean clone; empty HOME),,,,,,,,ci: 17 passed 0 failed in 1416 s beside run 043; disk check 108.6 GB free; build folder 7.0 GB; DEF md5 ab1905cf and 88c04c59 again
043_release,a7513f5,signoff (release; clean checkout; four configurations; stopped),,,,,,,,SIGNOFF PASS azdec 30 and azdec_eco2 31 incl. record; azdec_175mhz killed for want of memory beside run 044; timing check's negative test without its folder on the ECO layout (fixed in 552bb40); saturation bench passes on both final netlists; stopped after 2 h
044_extra_drc_eco2,a7513f5,drc with the kit's extra rules (one run; ECO 2's GDS),,,,,0,,,release 2.2 layout; 862 rules; main and six extra decks 0 items; 4491 s on one core; density not run; SRAMs black boxes
045_release,552bb40,signoff (release; clean checkout; four configurations; one command),0.143,0.000,0.049,,0,1.802,,SIGNOFF PASS azdec 30 azdec_175mhz 30 azdec_eco2 31 azdec_eco2_175mhz 31 incl. record; DEF md5 ab1905cf and 88c04c59; own checks pass at both grades on both layouts; saturation bench passes on both final netlists; exit 0 after 7085 s
046_ci,2949574,CI (.ci/run; clean clone; empty HOME),,,,,,,,ci: 17 passed 0 failed in 1260 s after run 045; disk check 92.0 GB free; build folder 7.0 GB; DEF md5 ab1905cf and 88c04c59 again
047_density_eco2,2674909,drc with the kit's density rules (one run; ECO 2's GDS; no metal fill),,,,,82,,,release 2.2 layout; density fails 11 minimum rules (Metal1 to Metal5 TopMetal1 TopMetal2 global; Metal2 to Metal5 800 um windows); no maximum broken; Activ 35.60% GatPoly 17.34% pass; main decks 0 items; 1411 s
048_eco3,abad79c,eco (ECO 3 stage on release 2.2; project folder),0.077,,0.089,,0,,,ECO 3 metal-only on release 2.2 (DEF md5 88c04c59 rebuilt); 7 spares; 0 cells changed; 29 nets rerouted; 0 markers with Metal1 pin vias inside pins (1 without); DEF md5 967dca9a; own timing at 175 MHz; equivalence proved; reset bench 6 of 6 pairs; port check 6 of 6; negative test 7 of 7 (bench alone misses 2); frozen port fails both
049_record_eco3,4c8d095,signoff (two configurations; --record; project folder),0.143,0.000,0.049,,0,1.802,,SIGNOFF PASS azdec_eco3 30 and azdec_eco3_175mhz 30 with figures recorded; setup +0.710/+0.143 hold +0.049 power 192.9/213.9 mW drop 0.169/0.191% as release 2.2; own checks pass at both grades; mutant survivor at 175 MHz (toggle clear by the front end alone) caught by the port check
050_ci,84e7271,CI (.ci/run; clean clone; empty HOME),,,,,,,,ci: 17 passed 0 failed in 1533 s before run 051; disk check 113.2 GB free; build folder 8.7 GB; ECO 3 steps in ci-reset ci-eco-stage ci-eco-layout
051_release,84e7271,signoff (release; clean checkout; release 2.3 at both grades; one command),0.143,0.000,0.049,,0,1.802,,SIGNOFF PASS azdec_eco3 31 and azdec_eco3_175mhz 31 incl. record; DEF md5 ab1905cf 88c04c59 967dca9a; own checks pass at both grades; saturation bench passes on ECO 3's netlist in 3944 s; exit 0 after 4882 s
052_ci,0d38a43,CI (.ci/run; clean clone; empty HOME),,,,,,,,ci: 17 passed 0 failed in 1268 s after run 051; build folder 8.7 GB
