name,figure,value
rosefinch_ha,bench_cycles,3146
rosefinch_ha,bench_mem_gbps,28.8
rosefinch_ha,bench_req_per_cycle,1
rosefinch_ha,cell_area_um2,15519.8
rosefinch_ha,core_area_um2,54313.4
rosefinch_ha,die_area_um2,55467.4
rosefinch_ha,die_aspect,1.30013
rosefinch_ha,excepted_endpoints,0
rosefinch_ha,exceptions,2
rosefinch_ha,hold_slack_ns,-0.005972
rosefinch_ha,period_ns,1.111
rosefinch_ha,power_mw,121.171
rosefinch_ha,setup_slack_ns,-0.031425
rosefinch_ha,synth_cells,89997
rosefinch_ha,timed_endpoints,76124
rosefinch_ha,wire_length_um,1.14297e+06
