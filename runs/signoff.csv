name,figure,value
lampanga_imd,bench_ctu_cycles,100126
lampanga_imd,bench_lanes,1
lampanga_imd,bench_neighbour_loop,21
lampanga_imd,cell_area_um2,22526.6
lampanga_imd,core_area_um2,51559
lampanga_imd,ctu_cycle_excess,-5890
lampanga_imd,die_area_um2,53581.5
lampanga_imd,die_aspect,1.5
lampanga_imd,excepted_endpoints,264
lampanga_imd,exceptions,12
lampanga_imd,hold_slack_ns,0.003815
lampanga_imd,max_delays_ns,11.714
lampanga_imd,period_ns,0.714
lampanga_imd,power_mw,111.699
lampanga_imd,setup_slack_ns,0.010612
lampanga_imd,synth_cells,125311
lampanga_imd,timed_endpoints,119620
lampanga_imd,wire_length_um,1.12065e+06
