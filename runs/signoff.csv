name,figure,value
bin_slice,bench_cycles_per_pixel,8
bin_slice,bench_latency_cycles,34
bin_slice,cell_area_um2,387276
bin_slice,core_area_um2,1.2208e+06
bin_slice,die_area_um2,1.25874e+06
bin_slice,excepted_endpoints,0
bin_slice,exceptions,4
bin_slice,hold_slack_ns,0.061568
bin_slice,period_ns,8.68
bin_slice,power_mw,10.4218
bin_slice,setup_slack_ns,0.647165
bin_slice,synth_cells,20172
bin_slice,timed_endpoints,12802
bin_slice,wire_length_um,1.86585e+06
bin_slice_125mhz,bench_cycles_per_pixel,8
bin_slice_125mhz,bench_latency_cycles,34
bin_slice_125mhz,cell_area_um2,387037
bin_slice_125mhz,core_area_um2,1.2208e+06
bin_slice_125mhz,die_area_um2,1.25874e+06
bin_slice_125mhz,excepted_endpoints,0
bin_slice_125mhz,exceptions,4
bin_slice_125mhz,hold_slack_ns,0.044585
bin_slice_125mhz,period_ns,8
bin_slice_125mhz,power_mw,11.3784
bin_slice_125mhz,setup_slack_ns,0.425262
bin_slice_125mhz,synth_cells,20276
bin_slice_125mhz,timed_endpoints,12802
bin_slice_125mhz,wire_length_um,1.85125e+06
hawkfish,bench_cycles_per_pixel,8
hawkfish,bench_latency_cycles,34
hawkfish,cell_area_um2,227896
hawkfish,core_area_um2,6.37518e+06
hawkfish,die_area_um2,6.48e+06
hawkfish,die_aspect_ratio,2
hawkfish,excepted_endpoints,20
hawkfish,exceptions,8
hawkfish,hold_slack_ns,0.036901
hawkfish,latency_spread_cycles,0
hawkfish,max_delays_ns,8.68
hawkfish,period_ns,8.68
hawkfish,power_mw,48.9396
hawkfish,setup_slack_ns,1.63377
hawkfish,synth_cells,5051
hawkfish,timed_endpoints,11324
hawkfish,wire_length_um,865177
hawkfish_125mhz,bench_cycles_per_pixel,8
hawkfish_125mhz,bench_latency_cycles,34
hawkfish_125mhz,cell_area_um2,228349
hawkfish_125mhz,core_area_um2,6.37518e+06
hawkfish_125mhz,die_area_um2,6.48e+06
hawkfish_125mhz,die_aspect_ratio,2
hawkfish_125mhz,excepted_endpoints,20
hawkfish_125mhz,exceptions,8
hawkfish_125mhz,hold_slack_ns,0.025189
hawkfish_125mhz,latency_spread_cycles,0
hawkfish_125mhz,max_delays_ns,8
hawkfish_125mhz,period_ns,8
hawkfish_125mhz,power_mw,53.3738
hawkfish_125mhz,setup_slack_ns,1.11981
hawkfish_125mhz,synth_cells,5163
hawkfish_125mhz,timed_endpoints,11324
hawkfish_125mhz,wire_length_um,852746
hawkfish_eco1,bench_cycles_per_pixel,8
hawkfish_eco1,bench_latency_cycles,34
hawkfish_eco1,cell_area_um2,228685
hawkfish_eco1,core_area_um2,6.37518e+06
hawkfish_eco1,die_area_um2,6.48e+06
hawkfish_eco1,die_aspect_ratio,2
hawkfish_eco1,excepted_endpoints,12
hawkfish_eco1,exceptions,8
hawkfish_eco1,hold_slack_ns,0.027956
hawkfish_eco1,latency_spread_cycles,0
hawkfish_eco1,max_delays_ns,8.68
hawkfish_eco1,period_ns,8.68
hawkfish_eco1,power_mw,48.6625
hawkfish_eco1,setup_slack_ns,1.78496
hawkfish_eco1,synth_cells,4887
hawkfish_eco1,timed_endpoints,11218
hawkfish_eco1,wire_length_um,861922
