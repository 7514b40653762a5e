run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
first_placement,hduc_antenna,7_place_detail,0.645,0.000,-0.559,not recorded,not routed,not recorded
first_placement,hduc_top,7_place_detail,0.006,0.000,-0.417,not recorded,not routed,not recorded
platform_views,hduc_antenna,7_place_detail,0.780,0.000,-0.570,not recorded,not routed,621769.5
platform_views,hduc_top,7_place_detail,0.227,0.000,-0.424,not recorded,not routed,306838.6
scan_order,hduc_antenna,7_place_detail,0.645,0.000,-0.565,0.0985,not routed,622956.1
scan_order,hduc_top,7_place_detail,0.535,0.000,-0.382,0.0993,not routed,305630.2
rtl_288ee03,hduc_antenna,7_place_detail,0.828,0.000,-0.566,0.0988,not routed,621187.1
rtl_288ee03,hduc_top,7_place_detail,0.387,0.000,-0.407,0.0995,not routed,306758.8
port_buffers,hduc_antenna,7_place_detail,1.000,0.000,-0.562,not recorded,not routed,623193.8
port_buffers,hduc_top,7_place_detail,0.723,0.000,-0.474,not recorded,not routed,311162.3
clean_checkout_64106ae,hduc_antenna,7_place_detail,0.700,0.000,-0.418,0.0984,not routed,619594.0
clean_checkout_64106ae,hduc_top,7_place_detail,0.599,0.000,-0.529,0.0997,not routed,314455.5
routed_first,hduc_antenna,11_finish,0.368,0.000,0.074,0,0,645614.3
routed_first,hduc_top,11_finish,0.433,0.000,0.069,0,0,331792.1
signoff_antenna_1,hduc_antenna,signoff,-0.004,-0.004,0.056,0,0,645614.3
route_margin,hduc_antenna,11_finish,0.616,0.000,0.075,0,0,645481.9
route_margin,hduc_top,11_finish,0.248,0.000,0.055,0,0,340091.1
signoff_top_1,hduc_top,signoff,-0.213,-0.222,0.041,0,10240,340091.1
top_margin_0.8,hduc_top,signoff slack only,0.479,0.000,0.050,0,not run,341205.2
signoff_antenna_2,hduc_antenna,signoff,0.467,0.000,0.064,0,0,645481.9
signoff_top_2,hduc_top,signoff,0.099,0.000,0.051,0,0,336852
bands_fenced_only,hduc_antenna,9_route_global,-2.620,-10.056,0.088,not recorded,not routed,not recorded
bands_crossing_buffers,hduc_antenna,11_finish,0.763,0.000,0.063,not recorded,0,656549.7
bands_signoff_timing,hduc_antenna,signoff timing only,0.603,0.000,0.068,not recorded,not run,656549.7
clean_checkout_e1017a8,hduc_antenna,signoff,0.619,0.000,0.094,0,0,656874.5
clean_checkout_e1017a8,hduc_top,signoff,0.695,0.000,0.100,0,0,347555.6
kit_update_eco_88cf023,hduc_antenna,signoff,0.536,0.000,0.095,0,0,656976.1
kit_update_eco_88cf023,hduc_top,signoff,0.344,0.000,0.098,0,16,not recorded
kit_update_eco_5d0aa3f,hduc_top,signoff,0.380,0.000,0.098,0,0,347650
clean_checkout_2fb857b,hduc_antenna,signoff,0.619,0.000,0.094,0,0,656874.5
clean_checkout_2fb857b,hduc_top,signoff,0.695,0.000,0.100,0,0,347555.6
clean_checkout_2fb857b,hduc_antenna_eco,signoff,0.536,0.000,0.095,0,0,656976.1
clean_checkout_2fb857b,hduc_top_eco,signoff,0.380,0.000,0.098,0,0,347650
clean_checkout_21ad907,hduc_antenna,signoff,0.619,0.000,0.094,0,0,656874.5
clean_checkout_21ad907,hduc_top,signoff,0.695,0.000,0.100,0,0,347555.6
clean_checkout_21ad907,hduc_antenna_eco,signoff,0.536,0.000,0.095,0,0,656976.1
clean_checkout_21ad907,hduc_top_eco,signoff,0.380,0.000,0.098,0,0,347650
clean_checkout_e5f0947,hduc_antenna,signoff,0.876,0.000,0.086,0,0,659464
clean_checkout_e5f0947,hduc_top,signoff,0.742,0.000,0.112,0,0,345531
clean_checkout_e5f0947,hduc_antenna_eco,signoff,0.806,0.000,0.085,0,0,659594
clean_checkout_e5f0947,hduc_top_eco,signoff (FAIL: frozen placement),0.428,0.000,0.124,0,0,345679
clean_checkout_5072221,hduc_antenna,signoff,0.876,0.000,0.086,0,0,659464
clean_checkout_5072221,hduc_top,signoff,0.742,0.000,0.112,0,0,345531
clean_checkout_5072221,hduc_antenna_eco,signoff,0.806,0.000,0.084,0,0,659594
clean_checkout_5072221,hduc_top_eco,signoff,0.461,0.000,0.131,0,0,345654
no_second_placement,hduc_antenna,12_repair,0.508,0.000,0.102,not recorded,0,659082.6
no_second_placement,hduc_top,12_repair,0.337,0.000,0.075,not recorded,0,343182.9
gates_in_tree,hduc_antenna,12_repair,0.771,0.000,0.100,not recorded,0,656359.2
gates_in_tree,hduc_top,12_repair,0.488,0.000,0.072,not recorded,0,344674.3
gates_in_tree,hduc_antenna,signoff (timing checks only),0.781,0.000,0.098,not run,not run,not recorded
gates_in_tree,hduc_top,signoff (timing checks only),0.517,0.000,0.061,not run,not run,not recorded
gate_trial_161,hduc_antenna,12_repair,0.668,0.000,0.093,not recorded,0,632189.6
gate_trial_161,hduc_antenna,signoff (timing checks only),0.685,0.000,0.088,not run,not run,not recorded
outline_gap60,hduc_antenna,6_place_global (FAIL: gap_low_band 112.7%),not reached,not reached,not reached,not reached,not routed,not recorded
outline_1_2,hduc_antenna,12_repair,0.746,0.000,0.106,2406 (all edges with free tracks),0,586200.0
outline_strip180_table60,hduc_top,9_route_global,-3.859,-8.248,0.083,9222,not routed,not recorded
outline_strip180,hduc_top,9_route_global,0.345,0.000,0.073,6161 (621 edges short of tracks),not routed,not recorded
outline_1_2,hduc_top,12_repair,0.439,0.000,0.087,5607 (all edges with free tracks),0,331801.1
outline_1_2_eco,hduc_antenna,12_eco,0.503,0.000,0.106,not recorded,0,not recorded
outline_1_2_eco,hduc_top,12_eco,0.284,0.000,0.102,not recorded,0,not recorded
clean_checkout_a82f34b,hduc_antenna,signoff,0.814,0.000,0.098,2406 (all edges with free tracks),0,586759
clean_checkout_a82f34b,hduc_top,signoff,0.488,0.000,0.095,5607 (all edges with free tracks),0,333017
clean_checkout_a82f34b,hduc_antenna_eco,signoff,0.575,0.000,0.099,not recorded,0,586831
clean_checkout_a82f34b,hduc_top_eco,signoff,0.349,0.000,0.112,not recorded,0,333229
rtl_fix_1_3,hduc_antenna,12_repair,0.551,0.000,0.084,2967 (10 edges short of tracks),0,not recorded
rtl_fix_1_3,hduc_top,12_repair,0.190,0.000,0.085,5147 (3 edges short of tracks),0,not recorded
rtl_fix_1_3_eco,hduc_antenna,12_eco,0.293,0.000,0.086,not recorded,0,not recorded
rtl_fix_1_3_eco,hduc_top,12_eco,0.046,0.000,0.083,not recorded,0,not recorded
clean_checkout_1fbb258,hduc_antenna,signoff,0.567,0.000,0.092,2967 (10 edges short of tracks),0,591533
clean_checkout_1fbb258,hduc_top,signoff,0.230,0.000,0.081,5147 (3 edges short of tracks),0,338770
clean_checkout_1fbb258,hduc_antenna_eco,signoff,0.377,0.000,0.094,not recorded,0,591685
clean_checkout_1fbb258,hduc_top_eco,signoff,0.083,0.000,0.077,not recorded,0,339220
release_1_4_flow,hduc_top,12_repair,0.279,0.000,0.095,5672 (17 edges short of tracks),0,not recorded
release_1_4_flow_eco,hduc_top,12_eco,0.075,0.000,0.096,not recorded,0,not recorded
clean_checkout_08c0d3d,hduc_antenna,signoff,0.567,0.000,0.092,2967 (10 edges short of tracks),0,591533
clean_checkout_08c0d3d,hduc_top,signoff,0.346,0.000,0.110,5672 (17 edges short of tracks),0,334969
clean_checkout_08c0d3d,hduc_antenna_eco,signoff,0.377,0.000,0.094,not recorded,0,591685
clean_checkout_08c0d3d,hduc_top_eco,signoff,0.105,0.000,0.113,not recorded,0,335332
