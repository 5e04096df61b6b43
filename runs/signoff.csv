name,figure,value
rosefinch_ha,bench_cycles,3146
rosefinch_ha,bench_mem_gbps,28.8
rosefinch_ha,bench_req_per_cycle,1
rosefinch_ha,cell_area_um2,16664.2
rosefinch_ha,core_area_um2,54313.4
rosefinch_ha,die_area_um2,55467.4
rosefinch_ha,die_aspect,1.30013
rosefinch_ha,excepted_endpoints,0
rosefinch_ha,exceptions,2
rosefinch_ha,hold_slack_ns,-0.042492
rosefinch_ha,period_ns,1.111
rosefinch_ha,power_mw,122.069
rosefinch_ha,setup_slack_ns,-0.251362
rosefinch_ha,synth_cells,91932
rosefinch_ha,timed_endpoints,76000
rosefinch_ha,wire_length_um,1.11153e+06
