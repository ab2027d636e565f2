name,figure,value
catshark,bench_cycles_per_element,16
catshark,bench_slices,2
catshark,cell_area_um2,15732.9
catshark,core_area_um2,142319
catshark,cycles_per_element_times_slices,32
catshark,die_area_um2,145800
catshark,excepted_endpoints,30400
catshark,exceptions,14
catshark,hold_slack_ns,0.008485
catshark,max_delays_ns,5.67817
catshark,period_ns,0.67817
catshark,power_mw,303.918
catshark,setup_slack_ns,0.014097
catshark,synth_cells,66203
catshark,timed_endpoints,83006
catshark,wire_length_um,1.19093e+06
catshark_eco,bench_cycles_per_element,16
catshark_eco,bench_slices,2
catshark_eco,cell_area_um2,15897.5
catshark_eco,core_area_um2,142319
catshark_eco,cycles_per_element_times_slices,32
catshark_eco,die_area_um2,145800
catshark_eco,excepted_endpoints,30400
catshark_eco,exceptions,14
catshark_eco,hold_slack_ns,0.008485
catshark_eco,max_delays_ns,5.67817
catshark_eco,period_ns,0.67817
catshark_eco,power_mw,303.926
catshark_eco,setup_slack_ns,0.014479
catshark_eco,synth_cells,63993
catshark_eco,timed_endpoints,83006
catshark_eco,wire_length_um,1.19364e+06
catshark_k4,bench_cycles_per_element,8
catshark_k4,bench_slices,4
catshark_k4,cell_area_um2,17815.5
catshark_k4,core_area_um2,204388
catshark_k4,cycles_per_element_times_slices,32
catshark_k4,die_area_um2,208555
catshark_k4,excepted_endpoints,38728
catshark_k4,exceptions,14
catshark_k4,hold_slack_ns,0.00892
catshark_k4,max_delays_ns,5.67817
catshark_k4,period_ns,0.67817
catshark_k4,power_mw,424.163
catshark_k4,setup_slack_ns,0.010858
catshark_k4,synth_cells,76767
catshark_k4,timed_endpoints,103822
catshark_k4,wire_length_um,1.21172e+06
catshark_k4_tile,bench_cycles_per_element,8
catshark_k4_tile,bench_slices,4
catshark_k4_tile,cell_area_um2,4903.55
catshark_k4_tile,core_area_um2,6581.41
catshark_k4_tile,die_area_um2,6944.16
catshark_k4_tile,excepted_endpoints,0
catshark_k4_tile,exceptions,2
catshark_k4_tile,hold_slack_ns,0.009683
catshark_k4_tile,period_ns,0.67817
catshark_k4_tile,power_mw,17.0605
catshark_k4_tile,setup_slack_ns,0.012622
catshark_k4_tile,synth_cells,30545
catshark_k4_tile,timed_endpoints,18903
catshark_k4_tile,wire_length_um,154630
catshark_rev2,bench_cycles_per_element,16
catshark_rev2,bench_slices,2
catshark_rev2,cell_area_um2,17643.5
catshark_rev2,core_area_um2,142319
catshark_rev2,cycles_per_element_times_slices,32
catshark_rev2,die_area_um2,145800
catshark_rev2,excepted_endpoints,34800
catshark_rev2,exceptions,14
catshark_rev2,hold_slack_ns,0.00851
catshark_rev2,max_delays_ns,5.67817
catshark_rev2,period_ns,0.67817
catshark_rev2,power_mw,308.717
catshark_rev2,setup_slack_ns,0.00962
catshark_rev2,synth_cells,72507
catshark_rev2,timed_endpoints,94002
catshark_rev2,wire_length_um,1.22288e+06
catshark_tile,bench_cycles_per_element,16
catshark_tile,bench_slices,2
catshark_tile,cell_area_um2,3002.98
catshark_tile,core_area_um2,4087.07
catshark_tile,die_area_um2,4374
catshark_tile,excepted_endpoints,0
catshark_tile,exceptions,2
catshark_tile,hold_slack_ns,0.008984
catshark_tile,period_ns,0.67817
catshark_tile,power_mw,11.0009
catshark_tile,setup_slack_ns,0.014228
catshark_tile,synth_cells,18403
catshark_tile,timed_endpoints,14251
catshark_tile,wire_length_um,83265
