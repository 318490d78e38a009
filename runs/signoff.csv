name,figure,value
resampler,bench_cycles_per_sample,6
resampler,bench_latency_cycles,31
resampler,cell_area_um2,8409.42
resampler,core_area_um2,19905.8
resampler,die_area_um2,21170.2
resampler,excepted_endpoints,80
resampler,exceptions,12
resampler,hold_slack_ns,0.006478
resampler,max_delays_ns,0.943
resampler,period_ns,0.943
resampler,power_mw,60.8648
resampler,setup_slack_ns,0.01424
resampler,synth_cells,50234
resampler,timed_endpoints,30832
resampler,wire_length_um,252853
resampler_lanes12,bench_cycles_per_sample,3
resampler_lanes12,bench_latency_cycles,28
resampler_lanes12,cell_area_um2,9886.36
resampler_lanes12,core_area_um2,22208.3
resampler_lanes12,die_area_um2,23542.6
resampler_lanes12,excepted_endpoints,80
resampler_lanes12,exceptions,12
resampler_lanes12,hold_slack_ns,0.007618
resampler_lanes12,max_delays_ns,0.943
resampler_lanes12,period_ns,0.943
resampler_lanes12,power_mw,75.1025
resampler_lanes12,setup_slack_ns,0.01541
resampler_lanes12,synth_cells,60516
resampler_lanes12,timed_endpoints,33828
resampler_lanes12,wire_length_um,306964
