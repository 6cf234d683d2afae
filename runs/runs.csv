run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
01_first_synthesis,synth,,,,,,14939
02_first_placement,global_place,-0.089,-8.122,,,,
02_first_placement,place,0.000,0.000,-0.018,,,14987
03_placement_scan_enable,resize,-0.065,-3.551,,,,
03_placement_scan_enable,place,0.000,0.000,-0.018,0,,15120
04_placement_24_channels,synth,,,,,,13686
04_placement_24_channels,resize,-0.063,-2.519,,,,
04_placement_24_channels,place,-0.0004,-0.0004,-0.018,197,,14066
05_placement_fixed_rtl,synth,,,,,,13635
05_placement_fixed_rtl,place,-0.0038,-0.0062,-0.018,146,,14007
06_pair_write_registers,synth,,,,,,13969
06_pair_write_registers,place,-0.0076,-0.0518,-0.018,25,,14357
07_clock_tree,place,0.000,0.000,,,,
07_clock_tree,cts,0.000,0.000,0.0099,,,15897
07_clock_tree,global_route,-0.0874,-35.963,-0.0298,0,,
08_first_route,detail_route,,,,,46667,
08_first_route,global_route,0.0001,0.000,0.0100,0,,
09_clock_trunk,cts,0.000,0.000,0.0084,,,14765
09_clock_trunk,global_route,0.0001,0.000,0.0100,0,,
10_first_signoff,detail_route,,,,,3451,
10_first_signoff,signoff,0.0185,,-0.0260,,2820,14848
11_eco,detail_route,,,,,426,
11_eco,signoff,0.0181,,0.0068,,426,14910
12_closure,cts,-0.0070,-0.0125,-0.0028,,,
12_closure,global_route,-0.0170,-0.1143,0.0077,0,,
12_closure,detail_route,,,,,0,
12_closure,signoff,0.0070,,0.0018,,362,16054
14_eco,detail_route,,,,,0,
14_eco,signoff,0.0033,,-0.0302,,370,16067
18_grid_tree_eco,cts,-0.0510,-8.013,-0.0582,,,
18_grid_tree_eco,global_route,-0.0299,-0.084,-0.0076,0,,
18_grid_tree_eco,detail_route,,,,,0,
18_grid_tree_eco,signoff,-0.0263,,-0.0096,,0,16237
19_eco,detail_route,,,,,0,
19_eco,signoff,0.0066,,0.0010,,0,16255
21_span_groups,cts,-0.0511,-8.271,0.0000,,,
21_span_groups,global_route,-0.0274,-0.083,0.0142,0,,
24_eco_slvt_balance,signoff,-0.0065,,0.0046,,0,16243
25_span_tree_balance,detail_route,,,,,0,
25_span_tree_balance,signoff,-0.0173,-0.1015,-0.0014,,0,16358
27_trunks_held_early,signoff,-0.0587,-0.2897,,,0,
29_eco_fix,detail_route,,,,,0,
29_eco_fix,signoff,0.0104,,-0.0012,,0,16369
30_late_hold_mend,detail_route,,,,,0,
30_late_hold_mend,signoff,0.0107,,0.0024,,0,16369
31_trunk_session,detail_route,,,,,0,
31_trunk_session,signoff,0.0126,,0.0119,,0,16353
32_trunk_pairs,detail_route,,,,,0,
33_trunk_steps,detail_route,,,,,0,
33_trunk_steps,signoff,0.0109,,0.0106,,0,16354
34_trunk_kept,detail_route,,,,,0,
34_trunk_kept,signoff,0.0108,,0.0106,,0,16354
35_clean_rebuild,detail_route,,,,,0,
35_clean_rebuild,signoff,0.0108,,0.0106,,0,16354
35_eco1_route,detail_route,,,,,0,
35_eco1_route,signoff,-0.0555,-0.1055,-0.0155,,0,
36_eco1_route,detail_route,,,,,0,
36_eco1_route,signoff,0.0109,,-0.0153,,,
36_eco1_fix,detail_route,,,,,0,
36_eco1_fix,signoff,0.0108,,0.0104,,0,16383
37_place,place,-0.0025,,,,,
37_cts,cts,-0.0303,,-0.0506,,,
37_grt,global_route,0.0003,0.0,,0,,
37_route,detail_route,,,,,0,
37_eco,eco,-0.0064,,-0.0007,,0,
37_fix2,signoff,0.0136,,0.0075,,0,16393
