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
rosefinch_ha,hold_slack_ns,0.002755
rosefinch_ha,period_ns,1.111
rosefinch_ha,power_mw,121.199
rosefinch_ha,setup_slack_ns,0.005097
rosefinch_ha,synth_cells,89997
rosefinch_ha,timed_endpoints,76124
rosefinch_ha,wire_length_um,1.14556e+06
rosefinch_ha_eco1,bench_cycles,4566
rosefinch_ha_eco1,bench_mem_gbps,28.8
rosefinch_ha_eco1,bench_req_per_cycle,1
rosefinch_ha_eco1,cell_area_um2,15520.1
rosefinch_ha_eco1,core_area_um2,54313.4
rosefinch_ha_eco1,die_area_um2,55467.4
rosefinch_ha_eco1,die_aspect,1.30013
rosefinch_ha_eco1,excepted_endpoints,0
rosefinch_ha_eco1,exceptions,2
rosefinch_ha_eco1,hold_slack_ns,0.001366
rosefinch_ha_eco1,period_ns,1.111
rosefinch_ha_eco1,power_mw,119.184
rosefinch_ha_eco1,setup_slack_ns,0.001135
rosefinch_ha_eco1,synth_cells,91751
rosefinch_ha_eco1,timed_endpoints,76124
rosefinch_ha_eco1,wire_length_um,1.14303e+06
rosefinch_ha_eco2,bench_cycles,4566
rosefinch_ha_eco2,bench_mem_gbps,28.8
rosefinch_ha_eco2,bench_req_per_cycle,1
rosefinch_ha_eco2,cell_area_um2,15527.7
rosefinch_ha_eco2,core_area_um2,54313.4
rosefinch_ha_eco2,die_area_um2,55467.4
rosefinch_ha_eco2,die_aspect,1.30013
rosefinch_ha_eco2,excepted_endpoints,0
rosefinch_ha_eco2,exceptions,2
rosefinch_ha_eco2,hold_slack_ns,0.001219
rosefinch_ha_eco2,period_ns,1.111
rosefinch_ha_eco2,power_mw,119.199
rosefinch_ha_eco2,setup_slack_ns,0.001409
rosefinch_ha_eco2,synth_cells,91099
rosefinch_ha_eco2,timed_endpoints,76144
rosefinch_ha_eco2,wire_length_um,1.14431e+06
rosefinch_ha_eco2_alone,bench_cycles,3146
rosefinch_ha_eco2_alone,bench_mem_gbps,28.8
rosefinch_ha_eco2_alone,bench_req_per_cycle,1
rosefinch_ha_eco2_alone,cell_area_um2,15531.7
rosefinch_ha_eco2_alone,core_area_um2,54313.4
rosefinch_ha_eco2_alone,die_area_um2,55467.4
rosefinch_ha_eco2_alone,die_aspect,1.30013
rosefinch_ha_eco2_alone,excepted_endpoints,0
rosefinch_ha_eco2_alone,exceptions,2
rosefinch_ha_eco2_alone,hold_slack_ns,0.003974
rosefinch_ha_eco2_alone,period_ns,1.111
rosefinch_ha_eco2_alone,power_mw,121.175
rosefinch_ha_eco2_alone,setup_slack_ns,0.006992
rosefinch_ha_eco2_alone,synth_cells,91656
rosefinch_ha_eco2_alone,timed_endpoints,76144
rosefinch_ha_eco2_alone,wire_length_um,1.14141e+06
