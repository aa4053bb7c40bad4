name,figure,value
minv_tile,bench_interval_cycles,128
minv_tile,bench_lanes,1
minv_tile,cell_area_um2,4153.2
minv_tile,core_area_um2,6982.61
minv_tile,die_area_um2,7356.09
minv_tile,excepted_endpoints,0
minv_tile,exceptions,4
minv_tile,hold_slack_ns,0.009866
minv_tile,period_ns,1.017
minv_tile,power_mw,12.7412
minv_tile,setup_slack_ns,0.032883
minv_tile,synth_cells,24687
minv_tile,timed_endpoints,20076
minv_tile,wire_length_um,173658
