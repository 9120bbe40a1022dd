name,figure,value
mce_slice,bench_latency_cycles,50
mce_slice,bench_mbist_cycles,5144
mce_slice,bench_tile_cycles,8192
mce_slice,cell_area_um2,467106
mce_slice,core_area_um2,1.76224e+06
mce_slice,die_area_um2,1.79421e+06
mce_slice,excepted_endpoints,0
mce_slice,exceptions,6
mce_slice,hold_slack_ns,0.027955
mce_slice,period_ns,8.68
mce_slice,power_mw,55.6291
mce_slice,setup_slack_ns,0.36024
mce_slice,synth_cells,31826
mce_slice,timed_endpoints,19127
mce_slice,wire_length_um,1.14995e+06
mce_slice_120mhz,bench_latency_cycles,50
mce_slice_120mhz,bench_mbist_cycles,5144
mce_slice_120mhz,bench_tile_cycles,8192
mce_slice_120mhz,cell_area_um2,480801
mce_slice_120mhz,core_area_um2,1.76224e+06
mce_slice_120mhz,die_area_um2,1.79421e+06
mce_slice_120mhz,excepted_endpoints,0
mce_slice_120mhz,exceptions,6
mce_slice_120mhz,hold_slack_ns,0.065192
mce_slice_120mhz,period_ns,8.333
mce_slice_120mhz,power_mw,58.7445
mce_slice_120mhz,setup_slack_ns,0.442445
mce_slice_120mhz,synth_cells,32235
mce_slice_120mhz,timed_endpoints,19127
mce_slice_120mhz,wire_length_um,1.16192e+06
mce_slice_120mhz_reset,bench_latency_cycles,50
mce_slice_120mhz_reset,bench_mbist_cycles,5144
mce_slice_120mhz_reset,bench_tile_cycles,8192
mce_slice_120mhz_reset,cell_area_um2,481242
mce_slice_120mhz_reset,core_area_um2,1.76224e+06
mce_slice_120mhz_reset,die_area_um2,1.79421e+06
mce_slice_120mhz_reset,excepted_endpoints,0
mce_slice_120mhz_reset,exceptions,6
mce_slice_120mhz_reset,hold_slack_ns,0.065122
mce_slice_120mhz_reset,period_ns,8.333
mce_slice_120mhz_reset,power_mw,58.7913
mce_slice_120mhz_reset,setup_slack_ns,0.442444
mce_slice_120mhz_reset,synth_cells,31728
mce_slice_120mhz_reset,timed_endpoints,19169
mce_slice_120mhz_reset,wire_length_um,1.16319e+06
mce_slice_eco1,bench_latency_cycles,50
mce_slice_eco1,bench_mbist_cycles,5144
mce_slice_eco1,bench_tile_cycles,8192
mce_slice_eco1,cell_area_um2,467106
mce_slice_eco1,core_area_um2,1.76224e+06
mce_slice_eco1,die_area_um2,1.79421e+06
mce_slice_eco1,excepted_endpoints,0
mce_slice_eco1,exceptions,6
mce_slice_eco1,hold_slack_ns,0.027955
mce_slice_eco1,period_ns,8.68
mce_slice_eco1,power_mw,55.6298
mce_slice_eco1,setup_slack_ns,0.360624
mce_slice_eco1,synth_cells,32235
mce_slice_eco1,timed_endpoints,19127
mce_slice_eco1,wire_length_um,1.14993e+06
mce_slice_eco1_reset,bench_latency_cycles,50
mce_slice_eco1_reset,bench_mbist_cycles,5144
mce_slice_eco1_reset,bench_tile_cycles,8192
mce_slice_eco1_reset,cell_area_um2,467547
mce_slice_eco1_reset,core_area_um2,1.76224e+06
mce_slice_eco1_reset,die_area_um2,1.79421e+06
mce_slice_eco1_reset,excepted_endpoints,0
mce_slice_eco1_reset,exceptions,6
mce_slice_eco1_reset,hold_slack_ns,0.036313
mce_slice_eco1_reset,period_ns,8.68
mce_slice_eco1_reset,power_mw,55.672
mce_slice_eco1_reset,setup_slack_ns,0.356939
mce_slice_eco1_reset,synth_cells,31728
mce_slice_eco1_reset,timed_endpoints,19169
mce_slice_eco1_reset,wire_length_um,1.15128e+06
mce_slice_low_power,bench_latency_cycles,50
mce_slice_low_power,bench_mbist_cycles,2584
mce_slice_low_power,bench_tile_cycles,8192
mce_slice_low_power,cell_area_um2,515409
mce_slice_low_power,core_area_um2,1.76224e+06
mce_slice_low_power,die_area_um2,1.79421e+06
mce_slice_low_power,excepted_endpoints,0
mce_slice_low_power,exceptions,6
mce_slice_low_power,hold_slack_ns,0.053234
mce_slice_low_power,period_ns,8.68
mce_slice_low_power,power_mw,46.1938
mce_slice_low_power,setup_slack_ns,0.460702
mce_slice_low_power,synth_cells,33802
mce_slice_low_power,timed_endpoints,21424
mce_slice_low_power,wire_length_um,1.34584e+06
mce_slice_reset,bench_latency_cycles,50
mce_slice_reset,bench_mbist_cycles,5144
mce_slice_reset,bench_tile_cycles,8192
mce_slice_reset,cell_area_um2,467547
mce_slice_reset,core_area_um2,1.76224e+06
mce_slice_reset,die_area_um2,1.79421e+06
mce_slice_reset,excepted_endpoints,0
mce_slice_reset,exceptions,6
mce_slice_reset,hold_slack_ns,0.036318
mce_slice_reset,period_ns,8.68
mce_slice_reset,power_mw,55.6713
mce_slice_reset,setup_slack_ns,0.356551
mce_slice_reset,synth_cells,31622
mce_slice_reset,timed_endpoints,19169
mce_slice_reset,wire_length_um,1.1513e+06
mce_top,bench_latency_cycles,50
mce_top,bench_mbist_cycles,5144
mce_top,bench_tile_cycles,8192
mce_top,cell_area_um2,143492
mce_top,core_area_um2,8.8256e+06
mce_top,die_area_um2,8.86049e+06
mce_top,excepted_endpoints,1208
mce_top,exceptions,8
mce_top,hold_slack_ns,0.032851
mce_top,max_delays_ns,8.68
mce_top,period_ns,8.68
mce_top,power_mw,235.387
mce_top,setup_slack_ns,0.220905
mce_top,synth_cells,1670
mce_top,timed_endpoints,7981
mce_top,wire_length_um,1.03934e+06
mce_top_120mhz,bench_latency_cycles,50
mce_top_120mhz,bench_mbist_cycles,5144
mce_top_120mhz,bench_tile_cycles,8192
mce_top_120mhz,cell_area_um2,154970
mce_top_120mhz,core_area_um2,8.8256e+06
mce_top_120mhz,die_area_um2,8.86049e+06
mce_top_120mhz,excepted_endpoints,1186
mce_top_120mhz,exceptions,8
mce_top_120mhz,hold_slack_ns,0.057244
mce_top_120mhz,max_delays_ns,8.333
mce_top_120mhz,period_ns,8.333
mce_top_120mhz,power_mw,248.808
mce_top_120mhz,setup_slack_ns,0.424636
mce_top_120mhz,synth_cells,1663
mce_top_120mhz,timed_endpoints,7970
mce_top_120mhz,wire_length_um,1.03615e+06
mce_top_120mhz_reset,bench_latency_cycles,50
mce_top_120mhz_reset,bench_mbist_cycles,5144
mce_top_120mhz_reset,bench_tile_cycles,8192
mce_top_120mhz_reset,cell_area_um2,155244
mce_top_120mhz_reset,core_area_um2,8.8256e+06
mce_top_120mhz_reset,die_area_um2,8.86049e+06
mce_top_120mhz_reset,excepted_endpoints,1198
mce_top_120mhz_reset,exceptions,8
mce_top_120mhz_reset,hold_slack_ns,0.058097
mce_top_120mhz_reset,max_delays_ns,8.333
mce_top_120mhz_reset,period_ns,8.333
mce_top_120mhz_reset,power_mw,248.996
mce_top_120mhz_reset,setup_slack_ns,0.022603
mce_top_120mhz_reset,synth_cells,1697
mce_top_120mhz_reset,timed_endpoints,7972
mce_top_120mhz_reset,wire_length_um,1.0383e+06
mce_top_eco1,bench_latency_cycles,50
mce_top_eco1,bench_mbist_cycles,5144
mce_top_eco1,bench_tile_cycles,8192
mce_top_eco1,cell_area_um2,143524
mce_top_eco1,core_area_um2,8.8256e+06
mce_top_eco1,die_area_um2,8.86049e+06
mce_top_eco1,excepted_endpoints,1208
mce_top_eco1,exceptions,8
mce_top_eco1,hold_slack_ns,0.032859
mce_top_eco1,max_delays_ns,8.68
mce_top_eco1,period_ns,8.68
mce_top_eco1,power_mw,235.389
mce_top_eco1,setup_slack_ns,0.220905
mce_top_eco1,synth_cells,1663
mce_top_eco1,timed_endpoints,7981
mce_top_eco1,wire_length_um,1.03989e+06
mce_top_eco1_reset,bench_latency_cycles,50
mce_top_eco1_reset,bench_mbist_cycles,5144
mce_top_eco1_reset,bench_tile_cycles,8192
mce_top_eco1_reset,cell_area_um2,143775
mce_top_eco1_reset,core_area_um2,8.8256e+06
mce_top_eco1_reset,die_area_um2,8.86049e+06
mce_top_eco1_reset,excepted_endpoints,1220
mce_top_eco1_reset,exceptions,8
mce_top_eco1_reset,hold_slack_ns,0.032054
mce_top_eco1_reset,max_delays_ns,8.68
mce_top_eco1_reset,period_ns,8.68
mce_top_eco1_reset,power_mw,235.558
mce_top_eco1_reset,setup_slack_ns,0.218257
mce_top_eco1_reset,synth_cells,1697
mce_top_eco1_reset,timed_endpoints,7983
mce_top_eco1_reset,wire_length_um,1.04203e+06
mce_top_low_power,bench_latency_cycles,50
mce_top_low_power,bench_mbist_cycles,2584
mce_top_low_power,bench_tile_cycles,8192
mce_top_low_power,cell_area_um2,163142
mce_top_low_power,core_area_um2,8.8256e+06
mce_top_low_power,die_area_um2,8.86049e+06
mce_top_low_power,excepted_endpoints,1358
mce_top_low_power,exceptions,8
mce_top_low_power,hold_slack_ns,0.103162
mce_top_low_power,max_delays_ns,8.68
mce_top_low_power,period_ns,8.68
mce_top_low_power,power_mw,198.285
mce_top_low_power,setup_slack_ns,0.270062
mce_top_low_power,synth_cells,1723
mce_top_low_power,timed_endpoints,8178
mce_top_low_power,wire_length_um,1.09682e+06
mce_top_reset,bench_latency_cycles,50
mce_top_reset,bench_mbist_cycles,5144
mce_top_reset,bench_tile_cycles,8192
mce_top_reset,cell_area_um2,143742
mce_top_reset,core_area_um2,8.8256e+06
mce_top_reset,die_area_um2,8.86049e+06
mce_top_reset,excepted_endpoints,1220
mce_top_reset,exceptions,8
mce_top_reset,hold_slack_ns,0.03656
mce_top_reset,max_delays_ns,8.68
mce_top_reset,period_ns,8.68
mce_top_reset,power_mw,235.556
mce_top_reset,setup_slack_ns,0.218257
mce_top_reset,synth_cells,1691
mce_top_reset,timed_endpoints,7983
mce_top_reset,wire_length_um,1.04149e+06
