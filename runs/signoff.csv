name,figure,value
fdt_lane,bench_cycles,30613
fdt_lane,cell_area_um2,5550.39
fdt_lane,core_area_um2,27142.6
fdt_lane,die_area_um2,27601.7
fdt_lane,excepted_endpoints,0
fdt_lane,exceptions,3
fdt_lane,hold_slack_ns,0.012642
fdt_lane,period_ns,0.84175
fdt_lane,power_mw,46.8954
fdt_lane,setup_slack_ns,0.015823
fdt_lane,synth_cells,30899
fdt_lane,timed_endpoints,41404
fdt_lane,wire_length_um,318032
fdt_top,bench_cycles,88884
fdt_top,bench_slot_use_pct,82
fdt_top,cell_area_um2,8675.19
fdt_top,core_area_um2,90034.6
fdt_top,die_area_um2,210756
fdt_top,excepted_endpoints,16
fdt_top,exceptions,8
fdt_top,hold_slack_ns,0.007993
fdt_top,max_delays_ns,0.84175
fdt_top,period_ns,0.84175
fdt_top,power_mw,221.327
fdt_top,setup_slack_ns,0.019327
fdt_top,synth_cells,43498
fdt_top,timed_endpoints,66702
fdt_top,wire_length_um,636479
fdt_top-eco,bench_cycles,88884
fdt_top-eco,bench_slot_use_pct,82
fdt_top-eco,cell_area_um2,8570.82
fdt_top-eco,core_area_um2,90034.6
fdt_top-eco,die_area_um2,210756
fdt_top-eco,excepted_endpoints,28
fdt_top-eco,exceptions,8
fdt_top-eco,hold_slack_ns,0.006481
fdt_top-eco,max_delays_ns,0.84175
fdt_top-eco,period_ns,0.84175
fdt_top-eco,power_mw,256.262
fdt_top-eco,setup_slack_ns,0.020808
fdt_top-eco,synth_cells,43543
fdt_top-eco,timed_endpoints,68993
fdt_top-eco,wire_length_um,635855
