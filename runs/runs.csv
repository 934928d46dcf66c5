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
