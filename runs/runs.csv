run,commit,degree,stage,logic_cells,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth_stock,d05d406,5,floorplan,36800,,-9.2,,,,,,synth_adders.rst
synth_area_fa,d05d406,5,floorplan,41300,,-6.4,,,,,,synth_adders.rst
synth_speed,d05d406,5,global placement,43200,,-2.0,,,,,,synth_adders.rst
place_d5,d05d406,5,detailed placement,60899,45.1,1.53,0.00,0.18,,,2397120,place_d5.rst
place_d3,8aae311,3,detailed placement,53568,45.1,2.06,0.00,0.21,,,2350733,place_d3.rst
cts_root_centre,cf652b5,3,clock tree and repair,55663,47,0.18,0.00,0.09,,,2384994,cts.rst
cts_root_port,cf652b5,3,clock tree and repair,55628,47,1.44,0.00,0.09,,,2384641,cts.rst
cts_no_delay_derate,cf652b5,3,clock tree and repair,55628,47,1.44,0.00,0.09,,,2384641,cts.rst
cts_cluster_30,cf652b5,3,clock tree and repair,55602,46,1.42,0.00,0.10,,,2384210,cts.rst
cts_no_balance,cf652b5,3,clock tree and repair,55524,46,1.44,0.00,0.09,,,2382629,cts.rst
cts_macro_clusters,cf652b5,3,clock tree and repair,56131,47,0.97,0.00,0.09,,,2389639,cts.rst
cts_buffer_distance,cf652b5,3,clock tree and repair,56117,47,0.33,0.00,0.10,,,2390153,cts.rst
grt_trial,cf652b5,3,global route,55636,47,0.28,0.00,0.07,0,,,grt_trial.rst
cts_scan_free,5473eff,3,global route,,,-0.48,,0.05,0,,,scan_enable.rst
cts_scan_tree,b030f25,3,clock tree and repair,,,1.44,0.00,0.09,,,,scan_enable.rst
route_stock_1,b030f25,3,detailed route (stopped in antenna repair),,,,,,0,0,,cts_tree.rst
route_stock_2,b030f25,3,detailed route (stopped in antenna repair),,,,,,0,0,,cts_tree.rst
cts_inv_tree,b030f25,3,clock tree (no repair),,,,,,,,,cts_tree.rst
cts_inv_leaves,b030f25,3,clock tree (no repair),,,,,,,,,cts_tree.rst
cts_sized,b030f25,3,clock tree (no repair),,,,,,,,,cts_tree.rst
cts_moved_up,b030f25,3,clock tree and repair,,,1.99,,0.10,,,,cts_tree.rst
cts_all_at_taps,b030f25,3,clock tree and repair,,,1.59,,0.09,,,,cts_tree.rst
cts_gates_at_taps,95e2e77,3,clock tree and repair,,,1.24,,0.10,,,,cts_tree.rst
route_tree,f524120,3,detailed route and antennas,,,,,,0,0,,signoff_1.rst
signoff_1,fd16472,3,sign-off (both modes),58949,46.4,0.857,,-0.829,0,0,430154,signoff_1.rst
signoff_2,e5a6755,3,sign-off (both modes) after the ECO,59123,46.4,1.134,,-0.754,0,0,432497,signoff_2.rst
slack_check,e5a6755,3,sign-off slack only (shift SDC waiver),,,1.134,,0.014,,,,signoff_2.rst
eco_met4,15174ac,3,ECO (stopped at DRT-0155; not kept),,,,,,,,,signoff_2.rst
route_3,734877b,3,route (trunk pass; signal pass; 4 antenna rounds; fill),,,0.38,0.00,0.05,0,2,,trunks.rst
eco_3,7620145,3,ECO (stopped: fill's placement check DPL-0033 on ten resized leaf drivers),,,0.62,,0.04,,2,,trunks.rst
route_4,cb90cb7,3,route (trunk pass; signal pass; 2 antenna rounds; fill),,,0.82,0.00,0.05,0,0,,route_4.rst
signoff_3,7bf9e86,3,"whole sign-off (FAIL: slack, electrical open; antenna, drc, clocks only stale pending rows)",,,1.21,,-0.03,0,0,5230770,signoff_3.rst
eco_4,fa27820,3,ECO (stopped: DRT-1231 in the first antenna round; after the retry five nets unrouted at fill),,,0.82,,0.05,,0,,eco_4.rst
release_1.0,6405287,3,"release run on the signoff_3 build (SIGNOFF FAIL: slack, electrical; 28 passed)",,,1.21,,-0.03,0,0,5230770,release_1.0.rst
signoff_4,7a2328a,3,"whole sign-off (FAIL: routing, lvs, parasitics on one open net; electrical open; hold met)",,,1.00,,0.01,0,0,5230774,signoff_4.rst
eco_5,c98597a,3,ECO with the slew-margin pass (incremental global route overflow allowed; one short over the coefficient SRAM routed again on the ECO's guides),,,,,,1722,0,,eco_5.rst
signoff_5,c98597a,3,whole sign-off (FAIL: electrical only; 28 passed; walker nets detoured),,,1.00,,0.006,0,0,5230774,signoff_5.rst
signoff_6,1595657,3,"whole sign-off (FAIL: electrical only, 62 slew pins at ss; 28 passed)",,,0.99,,0.005,0,0,5230774,signoff_6.rst
signoff_7,6e04b81,3,sign-off on the first slew touch-up (stopped before DRC; FAIL: antenna 1 net and 2 slew pins at ss),,,,,,0,0,5230774,signoff_7.rst
signoff_8,dacfbed,3,whole sign-off on the second slew touch-up and antenna buffer (SIGNOFF PASS; 29 passed; own: idle power and trunks miss),,46.6,0.99,,0.004,0,0,5230774,signoff_8.rst
release_1.1,dacfbed,3,release run on the signoff_8 build (SIGNOFF PASS; 30 passed),,46.6,0.99,,0.004,0,0,5230774,release_1.1.rst
gating_221,a6760c5,3,clock tree (trial: 221 flops behind data-driven gates on the floorplan of signoff_8's scripts; idle 12.3% on placement parasitics),,,0.21,,0.09,,,,idle_power.rst
gating_134,741f1e0,3,global route (branch data-gating: 134 flops; idle 15.3% at the tree stage; stopped on -0.80 ns at two gate enables),,,-0.80,-3.46,0.08,,,,idle_power.rst
gating_200,2ccca97,3,route (branch data-gating: 200 flops; idle 12.7% at the tree stage; detailed route left 116 violations; stopped),,,-0.46,-0.46,0.08,,116,,idle_power.rst
signoff_9,a6760c5,3,whole sign-off from an empty build (FAIL: electrical only; 7 slew pins at ss; 28 passed),,46.6,0.98,,0.005,0,0,5230774,signoff_9.rst
signoff_10,0a1163c,3,whole sign-off on signoff_9's build with the touch-ups rebuilt (FAIL: electrical only; 3 slew pins at ss; 28 passed),,46.6,0.98,,0.005,0,0,5230774,signoff_10.rst
signoff_11,fd2fc19,3,whole sign-off on signoff_10's build with the touch-up step rebuilt (FAIL: electrical only; the same 3 slew pins; 28 passed),,46.6,0.98,,0.005,0,0,5230774,signoff_11.rst
signoff_12,68ef7bf,3,whole sign-off on signoff_11's build with both touch-up steps rebuilt (SIGNOFF PASS; 29 passed; own: idle power and trunks miss),,46.6,0.98,,0.005,0,0,5230774,signoff_12.rst
gating_dg14,2af88b8,3,route (branch data-gating: 134 flops with the NOR/NAND enable tree; idle 15.0% at the tree stage; signal pass at 586 violations after 8 iterations; stopped),,,0.13,,0.04,0,586,,idle_power.rst
gating_dg15,eaeb342,3,route (branch data-gating: 134 flops; trunks' met4 guides round the macros; signal pass ended with 2 shorts through the coefficient SRAM; idle 14.2% extracted on the route stage; stopped for time),,,0.13,,0.04,0,2,,idle_power.rst
signoff_13,264e2b5,3,whole sign-off from an empty build (FAIL: routing/drc/lvs from one short through the coefficient SRAM; 26 passed),,,0.97,,0.001,0,1,5230774,signoff_13.rst
route_14a,dc0a106,3,route (trunk pass 1149 violations with about 390 trunk shorts against the grid SRAMs; signal pass at 220 after 58 iterations; stopped),,,0.04,,0.08,0,220,,signoff_14.rst
signoff_14,ad40f50,3,whole sign-off from an empty build with the route stage at e6be031 (FAIL: electrical only; 12 slew pins on one scan-enable branch net at ss; 28 passed; own: clock tree at max rules idle power and trunks miss),,,0.73,,0.015,0,0,5227410,signoff_14.rst
signoff_15,133c63b,3,whole sign-off on signoff_14's build with the touch-up steps rebuilt (SIGNOFF PASS; 29 passed; own: clock tree at ss with max rules idle power 15.9% and trunks 155 of 481 miss),,47,0.76,,0.015,0,0,5227413,signoff_15.rst
signoff_16,6a20317,3,whole sign-off from a new checkout with an empty build folder (SIGNOFF PASS; 29 passed; own: clock tree at ss 0.622/3.564 ns idle power 15.8% and trunks 123 of 394 miss),,,0.69,,0.030,0,0,5227413,signoff_16.rst
signoff_17,0a36123,3,whole sign-off from a new checkout with an empty build folder and no change during the run (SIGNOFF PASS; 29 passed; own: insertion at ss 3.575 ns with skew 0.598 ns idle power 15.8% and trunks 134 of 400 miss),,47,0.83,,0.023,0,0,5227413,signoff_17.rst
eco_move,3b17ed7,3,final stage on a copy of signoff_17's build with the routed-wire moves and without the ungated removal (own: clock tree 0.504/3.363 ns at ss met; idle power 15.8%; trunks 131 of 387),,47,,,,,,5227413,cts_tree.rst
eco_move_ungated,3b17ed7,3,final stage on a copy of signoff_17's build with commit 3b17ed7's ECO (own: clock tree 0.512/3.370 ns at ss met; idle power 15.7%; trunks 130 of 381),,47,,,,,,5227413,cts_tree.rst
signoff_18,3b17ed7,3,whole sign-off from a new checkout with an empty build folder and no change during the run (SIGNOFF PASS; 29 passed; own: clock tree 0.521/3.368 ns at ss met; idle power 15.7% and trunks 129 of 384 miss),,47,0.57,,0.074,0,0,5227413,signoff_18.rst
tap_chains,b67d21a,3,"route (uncommitted trial on signoff_18's placement: tree stage with the middle split and each group's gate, buffers and middles laid out in a row at its tap; the trunk pass's router turned to guide-tile iterations at 93 violations and one worker ran alone for over 20 minutes; stopped)",,,,,,,,,cts_tree.rst
trunk_hold,d8dcba2,3,"route stage on signoff_18's placement (tree-stage middle split; trunks held through the signal route; trunk pass 70 of 404, signal route 81, route stage 86 of 404; the final stage was stopped for time)",,,,,,,0,,trunks.rst
signoff_19,d8dcba2,3,"whole sign-off from a new checkout with an empty build folder and no change during the run (SIGNOFF FAIL: electrical only; dout0[24] of the coefficient SRAM 28.02 fF against 27.56 fF at ss; 28 passed; own: clock tree 0.575/3.419 ns at ss met; idle power 15.8% and trunks 101 of 403 miss)",,47,0.58,,0.058,0,0,5227413,signoff_19.rst
signoff_20,f9eca52,3,"whole sign-off from a new checkout with an empty build folder (commit f698d5f; the first make stopped in the final stage's fill on 30 nets left without wire, and the second ran from the last touch-up stage at f9eca52) (SIGNOFF PASS, 28 passed, lock passed apart; final check clean on the final wire; own: clock tree 0.554/3.410 ns at ss met; idle power 15.6% and trunks 105 of 400 miss)",,,0.82,,0.051,0,0,5227413,signoff_20.rst
