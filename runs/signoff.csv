name,figure,value
minv,bench_interval_cycles,128
minv,bench_lanes,1
minv,cell_area_um2,9380.31
minv,core_area_um2,87129
minv,die_area_um2,88810.6
minv,excepted_endpoints,848
minv,exceptions,10
minv,hold_slack_ns,0.005832
minv,interval_lanes,128
minv,max_delays_ns,1.017
minv,period_ns,1.017
minv,power_mw,163.082
minv,setup_slack_ns,0.082748
minv,synth_cells,37002
minv,timed_endpoints,55462
minv,wire_length_um,643014
minv_eco1,bench_interval_cycles,128
minv_eco1,bench_lanes,1
minv_eco1,cell_area_um2,9411.96
minv_eco1,core_area_um2,87129
minv_eco1,die_area_um2,88810.6
minv_eco1,excepted_endpoints,840
minv_eco1,exceptions,10
minv_eco1,hold_slack_ns,0.005558
minv_eco1,interval_lanes,128
minv_eco1,max_delays_ns,1.017
minv_eco1,period_ns,1.017
minv_eco1,power_mw,163.201
minv_eco1,setup_slack_ns,0.077578
minv_eco1,synth_cells,36928
minv_eco1,timed_endpoints,55438
minv_eco1,wire_length_um,648284
minv_tile,bench_interval_cycles,128
minv_tile,bench_lanes,1
minv_tile,cell_area_um2,4222.13
minv_tile,core_area_um2,6982.61
minv_tile,die_area_um2,7356.09
minv_tile,excepted_endpoints,0
minv_tile,exceptions,4
minv_tile,hold_slack_ns,0.009771
minv_tile,period_ns,1.017
minv_tile,power_mw,13.0517
minv_tile,setup_slack_ns,0.034366
minv_tile,synth_cells,24687
minv_tile,timed_endpoints,20076
minv_tile,wire_length_um,174855
minv_x2,bench_interval_cycles,64
minv_x2,bench_lanes,2
minv_x2,cell_area_um2,9368.85
minv_x2,core_area_um2,119922
minv_x2,die_area_um2,121905
minv_x2,excepted_endpoints,848
minv_x2,exceptions,10
minv_x2,hold_slack_ns,0.005363
minv_x2,interval_lanes,128
minv_x2,max_delays_ns,1.017
minv_x2,period_ns,1.017
minv_x2,power_mw,210.04
minv_x2,setup_slack_ns,0.060398
minv_x2,synth_cells,36720
minv_x2,timed_endpoints,55462
minv_x2,wire_length_um,699707
minv_x2_tile,bench_interval_cycles,64
minv_x2_tile,bench_lanes,2
minv_x2_tile,cell_area_um2,6345.17
minv_x2_tile,core_area_um2,10335.1
minv_x2_tile,die_area_um2,10788.3
minv_x2_tile,excepted_endpoints,0
minv_x2_tile,exceptions,4
minv_x2_tile,hold_slack_ns,0.010128
minv_x2_tile,period_ns,1.017
minv_x2_tile,power_mw,18.6786
minv_x2_tile,setup_slack_ns,0.035262
minv_x2_tile,synth_cells,35475
minv_x2_tile,timed_endpoints,28490
minv_x2_tile,wire_length_um,329144
