name,figure,value
bin_slice,bench_cycles_per_pixel,8
bin_slice,bench_latency_cycles,34
bin_slice,cell_area_um2,376708
bin_slice,core_area_um2,1.2208e+06
bin_slice,die_area_um2,1.25874e+06
bin_slice,excepted_endpoints,0
bin_slice,exceptions,4
bin_slice,hold_slack_ns,0.073717
bin_slice,period_ns,8.68
bin_slice,power_mw,9.59074
bin_slice,setup_slack_ns,0.399778
bin_slice,synth_cells,20172
bin_slice,timed_endpoints,12802
bin_slice,wire_length_um,1.82789e+06
hawkfish,bench_cycles_per_pixel,8
hawkfish,bench_latency_cycles,34
hawkfish,cell_area_um2,216717
hawkfish,core_area_um2,6.37518e+06
hawkfish,die_area_um2,6.48e+06
hawkfish,die_aspect_ratio,2
hawkfish,excepted_endpoints,12
hawkfish,exceptions,8
hawkfish,hold_slack_ns,0.037869
hawkfish,latency_spread_cycles,0
hawkfish,max_delays_ns,8.68
hawkfish,period_ns,8.68
hawkfish,power_mw,44.5413
hawkfish,setup_slack_ns,1.91211
hawkfish,synth_cells,4879
hawkfish,timed_endpoints,11218
hawkfish,wire_length_um,834817
