run,commit,tree_levels,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
place_tree4,ce9d469,4,3_3_place_gp,-39.3,-370,,,,,53.3,place_tree4.rst
place_tree5,f543eae,5,3_3_place_gp,-131.9,-4807,,,,6128,53.8,place_tree5.rst
place_tree5_split,0c903f5,5,3_3_place_gp,-161.5,-1837,,,,5736,,place_tree5_split.rst
place_tree5_split,0c903f5,5,3_5_place_dp,-79.2,-146,,,,,,place_tree5_split.rst
place_tree5_split,0c903f5,5,3_6_place_repair_timing,19.6,0,,,,,53.4,place_tree5_split.rst
backend_trial,f543eae,5,4_1_cts,-9.5,-17.2,-31.7,,,,57.4,backend_trial.rst
backend_trial,f543eae,5,5_1_grt,,,,0,,,,backend_trial.rst
backend_trial,0c903f5,5,4_1_cts (stopped: RSZ-0060),,,-112.8,,,,,backend_trial.rst
backend_cts_fix,0c903f5,5,4_1_cts,-0.9,-0.9,-6.3,,,,56.7,backend_cts_fix.rst
backend_cts_fix,0c903f5,5,5_1_grt (stopped in hold repair),0.05,,-136,0,,,,backend_cts_fix.rst
backend_route,87c710d,5,5_1_grt (scratch: stock router),,,,0,,,,backend_route.rst
backend_route,87c710d,5,5_1_grt (scratch: resistance-aware),,,,0,,,,backend_route.rst
backend_route,5a8f303,5,5_1_grt,-1.73,-3.29,14.66,0,,,57,backend_route.rst
backend_route,5a8f303,5,6_final (whole run 1),-31.1,,-77.3,,11,7025,57.1,backend_route.rst
backend_route,cfdcc8a,5,eco (stopped: DRT-1231),5.1,,5.0,,,,,backend_route.rst
backend_grid,6d589b6,5,4_1_cts,25.0,0,15.0,,,,57.5,backend_grid.rst
backend_grid,6d589b6,5,5_1_grt,25.2,0,15.0,0,,,,backend_grid.rst
backend_grid,6d589b6,5,6_final (whole run 4),-9.1,-15.8,0.6,,0,7325,58.1,backend_grid.rst
backend_grid,9a6c0bb,5,eco (stopped: DRT-1231 in the third pass),6.4,,5.1,,,,,backend_grid.rst
backend_eco,639f5a2,5,6_final (whole run 5; ECO: 171 SLVT swaps),11.8,0,0.6,,0,7325,58.1,backend_eco.rst
backend_eco,00dbb22,5,6_final (whole run 6; ECO: 171 SLVT and 43 RVT swaps),11.8,0,10.1,,0,7325,58.1,backend_eco.rst
backend_closure,9d4cbca,5,6_final (whole run 7; clean clone; ECO: 126 SLVT and 35 RVT swaps; port skew 62.5 ps over),12.6,0,10.0,0,0,7039,57.2,backend_closure.rst
backend_closure,413df57,5,6_final (whole run 8; run 7's routed database; ECO with the clock pass; SIGNOFF PASS),12.5,0,10.0,0,0,7039,57.2,backend_closure.rst
backend_clock_trace,919cb29,5,4_cts (tree stage run E from release 1.0's placement; estimated parasitics; skew 66.4 ps; 3048 hold cells),24.9,0,,,,,,backend_clock_trace.rst
backend_clock_trace,60aa426,5,6_final (whole run 9; clean clone; SIGNOFF FAIL on 1 slew pin and the views; skew 79.2 ps; 3198 hold buffers),19.2,0,8.2,0,0,6725,56.1,backend_clock_trace.rst
backend_clock_trace,63ea8d4,5,6_final (whole run 9b; run 9's routed database with the ECO's clock balance and slew pass; SIGNOFF FAIL on the views only; skew 67.1 ps),16.7,0,8.1,0,0,6725,56.1,backend_clock_trace.rst
backend_clock_trace,f5e324f,5,6_final (whole run 10; clean clone; release 1.1 at c7503df; SIGNOFF PASS with --release),16.7,0,8.1,0,0,6725,56.1,backend_clock_trace.rst
backend_clock_trace,63ea8d4,5,6_final (run G; release 1.0 placement; tree stage of 63ea8d4 with the ECO of 5d10527; not signed off; skew 58.7 ps; 1 slew pin over),10.8,0,10.0,0,,,,backend_clock_trace.rst
backend_clock_trace,5752790,5,4_cts (tree stage run H from whole run 10 placement; wider reach for late branches only; estimated parasitics; skew 70.7 ps; stopped in global route; not committed),,,,,,,,backend_clock_trace.rst
backend_spares,d835c06,5,5_1_grt (development build from whole run 10's floorplan; 63 spare clusters; zero overflow),25.1,0,10.0,0,,,,backend_spares.rst
backend_spares,e2c1b7b,5,6_final (whole run 11; clean clone; SIGNOFF FAIL on one slew pin and the views; port hold 13.2 ps; skew 63.2 ps; 3684 hold buffers),14.7,0,10.0,0,0,6908,56.7,backend_spares.rst
backend_signoff_gates,59a0b2a,5,6_final (whole run 12; clean clone of e5bbfc4 through the ECO and pulled to 59a0b2a; drop at nine maps pass; SIGNOFF FAIL on two slew items and port_buffers at scan_en; port hold 13.2 ps both modes),14.7,0,10.0,0,0,6908,56.7,backend_signoff_gates.rst
backend_scan_enable,a5b6bd3,5,6_final (whole run 13; whole run 12 checkout pulled to a5b6bd3 and rebuilt from the placement repair; port_buffers and port hold pass; SIGNOFF FAIL on two slew items at 4 pins of one net; skew 83.7 ps over the 70 ps bar),10.5,0,10.0,0,0,6719,56.1,backend_scan_enable.rst
backend_tree_balance,2dc8a86,5,6_final (whole run 14; whole run 13 checkout pulled to dbf026a and rebuilt from the tree stage and to 2dc8a86 from the ECO; skew 60.4 ps and port skew 32.2 ps pass; SIGNOFF OPEN on two slew items at 1 pin; port hold 9.4 ps),10.9,0,8.5,0,0,6824,56.5,backend_tree_balance.rst
backend_eco_wires,ea8e281,5,6_final (whole run 16; whole run 14 checkout pulled to ea8e281 and rebuilt from the ECO with wire repair and a second detailed route; SIGNOFF PASS after the stale pending rows were removed; port hold 18.1 ps; whole run 15 at 96671d8 failed routing and DRC and LVS on patches that extraction dropped),10.9,0,9.4,0,0,6825,56.5,backend_eco_wires.rst
