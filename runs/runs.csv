run,record,stage,num_taps,wns_core_clk_ns,tns_ns,hold_ns,overflow_tracks,drc,cell_area_um2,synth_cells,placed_cells
1,01_first_placement.rst,place,48,1.070,0.000,0.169,,,507433,39905,44883
2,02_capture_fence.rst,detailed placement failed,48,,,,,,,39905,
3,02_capture_fence.rst,place,48,0.691,0.000,0.179,,,507344,39905,44883
4,03_early_signoff.rst,place,48,0.623,0.000,0.173,,,506224,39899,44883
5,04_routed.rst,final,48,1.055,0.000,0.099,3086,0,519650,39899,45752
6,05_fill_layers.rst,gds,48,1.055,0.000,0.099,3086,0,519650,39899,45752
7,06_thirty_two_taps.rst,place,32,0.709,0.000,0.173,,,448644,35744,40961
8,06_thirty_two_taps.rst,gds,32,1.018,0.000,0.136,2125,0,465220,35744,41634
9,07_untimed_placement.rst,final,32,0.380,0.000,0.149,,,,35744,39503
10,08_slew_margin.rst,gds,32,1.257,0.000,0.111,,0,466270,35731,41108
11,08_slew_margin.rst,gds,32,0.810,0.000,0.114,,0,461400,35731,41107
12,09_clock_gating.rst,detailed placement failed,32,,,,,,,32760,
13,09_clock_gating.rst,detailed placement failed,32,,,,,,,32760,
14,,views,32,1.074,0.000,0.156,,,,35684,
15,10_inferred_gates.rst,gds,32,0.374,0.000,0.126,,0,,29921,35284
16,11_signoff_pass.rst,signoff,32,1.270,0.000,0.130,,0,433717,29874,35356
17,12_ranging_gate.rst,signoff,32,1.049,0.000,0.118,,0,455951,34394,40168
18,13_nested_gates.rst,gds,32,0.368,0.000,0.137,,,,31224,37198
19,13_nested_gates.rst,gds,32,1.119,0.000,0.136,,,,31801,37621
20,14_closure.rst,signoff failed,32,0.515,0.000,0.129,,0,441310,31499,
21,14_closure.rst,signoff,32,1.303,0.000,0.128,,0,444058,31499,36765
22,15_handoff.rst,signoff,32,1.412,0.000,0.133,,0,447452,31499,36976
23,17_grid.rst,signoff open,32,1.244,0.000,0.116,,0,445630,31499,
24,18_clock_trunk.rst,signoff failed,32,1.564,0.000,0.124,,0,458160,31499,
25,18_clock_trunk.rst,signoff open,32,1.150,0.000,0.119,,0,451770,31499,37887
26,21_power_release.rst,clock trial,32,0.923,0.000,0.126,,,,34673,
27,21_power_release.rst,clock trial,32,,,,,,,34673,
28,21_power_release.rst,clock trial,32,,,,,,,34673,
29,21_power_release.rst,clock trial,32,,,,,,,34673,
30,21_power_release.rst,clock trial,32,,,,,,,34402,
31,21_power_release.rst,clock trial,32,,,,,,,34402,
32,21_power_release.rst,clock trial,32,,,,,,,34402,
33,21_power_release.rst,clock trial,32,,,,,,,34402,
34,21_power_release.rst,clock trial,32,,,,,,,34402,
35,21_power_release.rst,clock trial,32,0.401,0.000,0.121,,,,34402,
36,21_power_release.rst,clock trial,32,,,,,,,34402,
37,21_power_release.rst,clock trial,32,,,,,,,34402,
38,21_power_release.rst,signoff,32,0.977,0.000,0.124,,0,467898,34396,41303
39,23_release.rst,signoff,32,1.359,0.000,0.125,,0,478430,34396,
40,23_release.rst,signoff,32,0.606,0.000,0.127,,0,473019,34396,41955
41,24_release.rst,signoff,32,0.606,0.000,0.127,,0,473019,35070,41955
42,25_release.rst,signoff,32,0.612,0.000,0.126,,0,473019,34305,41949
43,26_release.rst,slack,32,1.176,0.000,0.126,,,,34982,
44,26_release.rst,slack,32,0.678,0.000,0.102,,,,31617,
45,26_release.rst,signoff,32,1.307,0.000,0.085,,0,488310,32732,41440
46,26_release.rst,signoff,32,1.217,0.000,0.090,,0,488350,32732,41593
47,27_release.rst,slack,32,1.248,0.000,0.081,,,,,
48,27_release.rst,slack,32,1.329,0.000,0.076,,,,,
49,27_release.rst,signoff,32,,,,,,,31376,
50,27_release.rst,signoff,32,1.015,0.000,0.102,,0,487990,31376,
51,27_release.rst,signoff,32,1.140,0.000,0.083,,0,491406,31376,40672
52,28_release.rst,signoff,32,1.049,0.000,0.117,,0,518106,35185,46023
53,28_release.rst,route,32,0.217,0.000,0.166,,,,35191,
54,28_release.rst,route,32,0.047,0.000,0.165,,,,33882,
55,28_release.rst,route,32,0.656,0.000,0.168,,,,32558,
56,29_release.rst,signoff,32,0.975,0.000,0.082,,0,507722,33156,43119
57,29_release.rst,place,32,,,,,,,34536,
58,29_release.rst,place,32,,,,,,,34536,
59,29_release.rst,route,32,0.465,0.000,0.167,,,,34536,
