name,figure,value
depth_cal,bench_idle_end_ns,412125
depth_cal,bench_idle_start_ns,362125
depth_cal,bench_latency_cycles,22
depth_cal,bench_load_end_ns,361638
depth_cal,bench_load_start_ns,31438
depth_cal,bench_pixels_per_kcycle,1000
depth_cal,cell_area_um2,441585
depth_cal,core_area_um2,5.12636e+06
depth_cal,die_area_um2,5.22741e+06
depth_cal,excepted_endpoints,1567
depth_cal,exceptions,16
depth_cal,hold_slack_ns,0.051456
depth_cal,max_delays_ns,52.5
depth_cal,period_ns,12.5
depth_cal,power_mw,99.1464
depth_cal,setup_slack_ns,0.819651
depth_cal,synth_cells,50813
depth_cal,timed_endpoints,23247
depth_cal,wire_length_um,2.33439e+06
