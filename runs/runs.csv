run,commit,degree,stage,logic_cells,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth_stock,d05d406,5,floorplan,36800,,-9.2,,,,,,synth_adders.rst
synth_area_fa,d05d406,5,floorplan,41300,,-6.4,,,,,,synth_adders.rst
synth_speed,d05d406,5,global placement,43200,,-2.0,,,,,,synth_adders.rst
place_d5,d05d406,5,detailed placement,60899,45.1,1.53,0.00,0.18,,,2397120,place_d5.rst
place_d3,8aae311,3,detailed placement,53568,45.1,2.06,0.00,0.21,,,2350733,place_d3.rst
