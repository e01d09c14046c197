name,figure,value
bin_slice,bench_cycles_per_pixel,8
bin_slice,bench_latency_cycles,34
bin_slice,cell_area_um2,378310
bin_slice,core_area_um2,1.2208e+06
bin_slice,die_area_um2,1.26e+06
bin_slice,excepted_endpoints,0
bin_slice,exceptions,4
bin_slice,hold_slack_ns,0.071319
bin_slice,period_ns,8.68
bin_slice,power_mw,15.4477
bin_slice,setup_slack_ns,0.364405
bin_slice,synth_cells,20004
bin_slice,timed_endpoints,12580
bin_slice,wire_length_um,1.76385e+06
hawkfish,bench_cycles_per_pixel,8
hawkfish,bench_latency_cycles,34
hawkfish,cell_area_um2,228580
hawkfish,core_area_um2,6.67012e+06
hawkfish,die_area_um2,6.77002e+06
hawkfish,excepted_endpoints,12
hawkfish,exceptions,8
hawkfish,hold_slack_ns,0.083386
hawkfish,latency_spread_cycles,0
hawkfish,max_delays_ns,8.68
hawkfish,period_ns,8.68
hawkfish,power_mw,68.4045
hawkfish,setup_slack_ns,2.05778
hawkfish,synth_cells,4858
hawkfish,timed_endpoints,11216
hawkfish,wire_length_um,890061
