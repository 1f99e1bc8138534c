run,date,rtl,flow,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,core_to_core_wns_ps,lnk_tx_wns_ps,gr_overflow,drc,cell_area_um2,placed_cells,synth_cells,start_util_pct,record
place-01,2026-12-24,work tree after 5becd4c with kit-cell test muxes,before f4a3780,place,-3925.9,-485933.9,-9.8,26.1,-200.2,0,not routed,12469.8,91961,not kept,not kept,02_apb_held_inputs.rst
place-02,2026-12-24,work tree after 5becd4c with kit-cell test muxes,f4a3780,place,-168.7,-161170.9,-9.2,37.1,-168.7,0,not routed,12517.8,92550,not kept,not kept,02_apb_held_inputs.rst
place-03,2026-12-24,5becd4c,1d7af4c,place,-4077.1,-634372.8,-9.4,-172.1,-242.8,0,not routed,12312.9,92225,75915,58.2,01_test_clock_mux.rst
place-04,2026-12-24,5becd4c,5819227,place,-4074.7,-582847.7,-9.4,2.7,-202.6,0,not routed,12484.0,93070,75915,58.2,01_test_clock_mux.rst
place-05,2026-12-24,5becd4c,a9910eb less the regrouping,place,-4075.6,-586017.2,-1.7,-64.4,-196.5,0,not routed,12559.5,93722,75915,58.2,04_link_column.rst
place-06,2026-12-24,5becd4c,a9910eb,place,-4076.5,-588618.4,-1.6,7.6,-165.2,0,not routed,12490.9,92759,75915,58.2,04_link_column.rst
place-07,2026-12-24,5becd4c,3dab7aa,place,-4075.4,-588126.1,-1.6,12.3,-165.2,0,not routed,12541.4,93017,75915,59.4,05_outline.rst
place-08,2026-12-24,3d79cc1,85b2c17,place,-4072.7,-596262.6,-9.7,22.5,-175.6,0,not routed,12384.7,91500,74996,59.3,06_early_signoff.rst
place-09,2026-12-24,3d80ad1,f821044,place,-158.4,-167252.4,-9.6,27.8,-158.4,0,not routed,12538.7,92103,75454,not kept,07_rtl_changes.rst
place-10,2026-12-24,3d80ad1,b9ccbfb,place,23.3,0.0,-35.5,23.3,34.2,0,not routed,12486.1,90395,74634,not kept,08_tx_window.rst
place-11,2026-12-24,3d80ad1,b9ccbfb with tx_clk latency -max 230 -min 120,place,-41.3,-38433.5,-44.3,5.7,-41.3,0,not routed,12439.6,91050,74634,not kept,08_tx_window.rst
place-12,2026-12-24,3d80ad1,31e4fe3,place,29.7,0.0,-35.5,38.1,29.7,0,not routed,12292.9,89114,74634,59.3,09_mask_ties.rst
place-n7,2026-12-24,3d80ad1 with N = 7,31e4fe3 with 7 channels,place,36.8,0.0,-35.5,36.8,40.5,0,not routed,10672.4,77000,65085,58.6,10_channel_count.rst
place-14,2026-12-24,712017b,31e4fe3,place,23.4,0.0,-35.5,30.9,23.4,0,not routed,12310.7,89386,74936,59.3,12_clock_tree.rst
cts-01,2026-12-24,712017b,c3a6471,cts,-109.1,not read,0.5,11.0,-109.1,not run,not routed,13177.0,97144,74936,59.3,12_clock_tree.rst
cts-02,2026-12-24,712017b,ef74dbd,cts,-41.4,not read,-2.3,15.6,-41.4,not run,not routed,13158.5,96190,74936,59.3,12_clock_tree.rst
cts-03,2026-12-24,712017b,b697df0,cts,-46.1,not read,5.3,25.6,-46.1,not run,not routed,13124.3,95631,74936,59.3,12_clock_tree.rst
route-01,2026-12-24,712017b,b3c322b,route,-31.3,not read,-131.3,0.4,-34.3,0,0,13406.2,100066,74936,59.3,13_routing.rst
route-02,2026-12-24,712017b,f05435f,route,-82.9,not read,-31.5,3.3,-82.9,0,0,13957.4,108273,74936,59.3,13_routing.rst
cts-04,2026-12-24,712017b,ecc477a,route,-31.3,not read,-131.3,0.4,-34.3,0,0,13406.2,100066,74936,59.3,14_tx_window.rst
cts-05,2026-12-24,712017b,eddee13,route,not read,not read,not read,not read,-99.5,0,0,not read,not read,74936,59.3,14_tx_window.rst
cts-06,2026-12-24,712017b,1f6cf3e,route,not read,not read,not read,not read,-22.8,0,0,not read,not read,74936,59.3,14_tx_window.rst
route-03,2026-12-24,27a25ad,c8063fc,route,-220.6,not read,-42.9,-233.8,-42.9,0,0,14043.9,108444,76100,not read,13_routing.rst
route-04,2026-12-24,27a25ad,38bf125,route,-45.3,not read,-37.2,1.0,-45.3,0,0,13743.1,104070,76100,not read,13_routing.rst
route-05,2026-12-24,27a25ad,89c193f,route,-48.3,not read,-37.9,2.0,-48.3,0,0,13873.9,106153,76100,not read,13_routing.rst
eco-01,2026-12-24,27a25ad,aadc95f on the route of 670d93b,eco,-56.3,not read,-43.3,2.0,-56.3,not read,0,13877.7,106192,76132,not read,16_routed_eco.rst
shift-01,2026-12-24,670d93b,670d93b,shift hold,-34.9,-61.3,14.3,not read,not read,not read,not routed,13873.1,106143,76132,not read,15_scan_lockup.rst
shift-02,2026-12-24,670d93b,work tree before 4531ca6,shift hold,-36.5,-246.3,3.3,not read,not read,not read,not routed,13815.1,104663,76132,not read,15_scan_lockup.rst
route-06,2026-12-24,670d93b,3c3e44e,route,0.5,0.0,9.5,not read,-72.3,0,0,13730.5,103392,76132,not read,15_scan_lockup.rst
place-15,2026-12-24,27a25ad,fc1dce4,place,3.8,0.0,-27.8,3.8,6.8,61,not routed,12732.5,93129,76100,not read,17_region_bounds.rst
cts-07,2026-12-24,27a25ad,fc1dce4,cts,-49.5,not read,8.1,2.3,-49.5,not run,not routed,13376.4,98820,76100,not read,17_region_bounds.rst
cts-08,2026-12-24,27a25ad,b22c82b,cts,not read,not read,not read,not read,-26.3,not run,not routed,not read,not read,76132,not read,18_tx_branch.rst
cts-09,2026-12-24,27a25ad,ecc81e3,cts,not read,not read,not read,not read,-17.9,not run,not routed,not read,not read,76132,not read,18_tx_branch.rst
cts-10,2026-12-24,27a25ad,ecc81e3 with pads above the transmit root (not committed),cts,not read,not read,not read,not read,-16.7,not run,not routed,not read,not read,76132,not read,18_tx_branch.rst
route-07,2026-12-24,27a25ad,ecc81e3,route,not read,not read,not read,not read,-17.2,0,not read,not read,not read,76132,not read,18_tx_branch.rst
eco-02,2026-12-25,27a25ad,6d75dca,eco,not run,not run,-13.9,not run,not read,0,0,not read,not read,76132,59.3,19_closure.rst
eco-03,2026-12-25,27a25ad,6052d66,eco,2.6,0.0,7.1,2.6,-20.4,0,0,not read,not read,76132,59.3,19_closure.rst
eco-04,2026-12-25,27a25ad,work tree before 12735df,eco,-17.8,not read,-7.8,-17.8,not read,0,0,not read,not read,76132,59.3,19_closure.rst
route-08,2026-12-25,27a25ad,12735df,eco,3.8,0.0,7.4,3.8,-20.4,0,0,14148.6,105802,76132,59.3,19_closure.rst
route-09,2026-12-25,27a25ad,7c2fc13,eco,13.0,0.0,9.2,13.0,-20.4,0,0,14136.9,105811,76132,59.3,19_closure.rst
route-10,2026-12-25,27a25ad,12f7ac5,eco,10.4,0.0,6.9,10.4,-17.6,0,0,14321.5,106432,76132,59.3,20_gate_copies.rst
cts-11,2026-12-25,27a25ad,work tree after b1468a9 (not committed),cts,14.2,0.0,5.0,14.2,-16.0,not run,not routed,13542.7,97111,76132,59.3,20_gate_copies.rst
cts-12,2026-12-25,27a25ad,work tree after b1468a9 (not committed),cts,24.5,0.0,6.0,24.5,-19.5,not run,not routed,13640.1,97811,76132,59.3,20_gate_copies.rst
cts-13,2026-12-25,27a25ad,work tree after b1468a9 (not committed),cts,17.2,0.0,5.8,17.2,-17.3,not run,not routed,13626.6,97412,76132,59.3,20_gate_copies.rst
cts-14,2026-12-25,27a25ad,work tree after b1468a9 (not committed),cts,23.2,0.0,6.0,23.2,-16.6,not run,not routed,13641.5,97394,76132,59.3,20_gate_copies.rst
cts-15,2026-12-25,27a25ad,work tree after b1468a9 (not committed),cts,22.7,0.0,6.0,22.7,-17.3,not run,not routed,13657.1,97668,76132,59.3,20_gate_copies.rst
cts-16,2026-12-25,27a25ad,branch clone-leaves (not kept),cts,23.7,0.0,5.1,23.7,-19.2,not run,not routed,13723.1,98291,76132,59.3,20_gate_copies.rst
eco-05,2026-12-25,27a25ad,work tree after b1468a9 (not committed),eco,4.9,0.0,6.1,4.9,-14.4,0,0,not read,not read,76132,59.3,20_gate_copies.rst
route-11,2026-12-25,27a25ad,deca116 (constraints of f850b48),eco,3.1,0.0,0.9,3.1,-12.1,0,not run,not read,105807,76034,not read,21_route_11.rst
logic-t1,2026-12-25,27a25ad with eco/irlc.patch,work tree after 6365673 on route-10 (not committed),logic eco,-308.6,not read,24.6,-308.6,not read,not read,0,not read,not read,not read,not read,22_logic_eco.rst
logic-t2,2026-12-25,27a25ad with eco/irlc.patch,work tree after 6365673 on route-10 (not committed),logic eco,not read,not read,not read,not read,not read,not read,22,not read,not read,not read,not read,22_logic_eco.rst
logic-t3,2026-12-25,27a25ad with eco/irlc.patch,work tree after 6365673 on route-11 (not committed),logic eco,-152.6,not read,19.0,-152.6,not read,not read,0,not read,not read,not read,not read,22_logic_eco.rst
logic-t4,2026-12-25,27a25ad with eco/irlc.patch of 6365673,6365673 on route-11,logic eco,1.3,0.0,19.0,1.3,not read,not read,0,not read,106182,not read,not read,22_logic_eco.rst
logic-t5,2026-12-25,27a25ad with eco/irlc.patch of 281fb00,84dbd96 on route-11,logic eco,1.2,0.0,19.0,1.2,not read,not read,0,not read,106192,76079,not read,22_logic_eco.rst
logic-01,2026-12-25,27a25ad with eco/irlc.patch of e95ca16,2109ed0 on route-11,logic eco,3.4,0.0,0.3,3.4,-12.1,not read,0,not read,106192,76419,not read,22_logic_eco.rst
route-12,2026-12-25,7b43d22 (revision 2),51a1449,eco,5.6,0.0,5.5,5.6,-7.9,0,0,14407.9,107106,76629,not read,24_route_12.rst
swap-01,2026-12-25,a03606b,9ed22ec,eco,13.6,0.0,4.0,13.6,6.1,0,0,14741.0,106930,79012,not read,25_tx_swap.rst
route-13,2026-12-26,a03606b (revision 2),38530a5,eco,13.6,0.0,4.0,13.6,6.1,0,0,14741.6,106938,79012,not read,25_tx_swap.rst
route-13 (release 2.1),2026-12-26,a03606b (revision 2),360fede,eco,13.6,0.0,4.0,13.6,6.1,0,0,14741.6,106938,79012,not read,26_release_2_1.rst
route-14,2026-12-26,e5dcd40 (revision 3),ac90d76,eco,2.0,0.0,4.0,not read,6.3,not read,0,14463.4,102501,79166,not read,28_route_14.rst
route-14 (release 3.0),2026-12-26,e5dcd40 (revision 3),ac90d76,eco,2.0,0.0,4.0,not read,6.3,not read,0,14463.4,102501,79166,not read,29_release_3_0.rst
route-15,2026-12-27,23ca4c9 (revision 3.1),4d794fa,eco,4.9,0.0,2.5,not read,5.7,not read,0,14531.9,105051,78984,not read,30_route_15.rst
route-15 (release 3.1),2026-12-27,23ca4c9 (revision 3.1),4d794fa,eco,4.9,0.0,2.5,not read,5.7,not read,0,14531.9,105051,78984,not read,30_route_15.rst
