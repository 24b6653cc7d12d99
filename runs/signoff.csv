name,figure,value
pimc_fbank,bench_cycles,27400
pimc_fbank,bench_refresh_cycles,384
pimc_fbank,bench_sample_cycles,3
pimc_fbank,bench_update_cycles,91
pimc_fbank,cell_area_um2,11379.8
pimc_fbank,core_area_um2,19417.1
pimc_fbank,die_area_um2,20131.1
pimc_fbank,excepted_endpoints,0
pimc_fbank,exceptions,2
pimc_fbank,hold_slack_ns,0.008696
pimc_fbank,period_ns,1.05006
pimc_fbank,power_mw,54.2396
pimc_fbank,setup_slack_ns,0.006798
pimc_fbank,synth_cells,62580
pimc_fbank,timed_endpoints,47002
pimc_fbank,wire_length_um,466638
pimc_fbank_eco,bench_cycles,27400
pimc_fbank_eco,bench_refresh_cycles,384
pimc_fbank_eco,bench_sample_cycles,3
pimc_fbank_eco,bench_update_cycles,91
pimc_fbank_eco,cell_area_um2,11379.8
pimc_fbank_eco,core_area_um2,19417.1
pimc_fbank_eco,die_area_um2,20131.1
pimc_fbank_eco,excepted_endpoints,0
pimc_fbank_eco,exceptions,2
pimc_fbank_eco,hold_slack_ns,0.008696
pimc_fbank_eco,period_ns,1.01725
pimc_fbank_eco,power_mw,55.8688
pimc_fbank_eco,setup_slack_ns,-0.008461
pimc_fbank_eco,synth_cells,62580
pimc_fbank_eco,timed_endpoints,47002
pimc_fbank_eco,wire_length_um,466638
pimc_slice,bench_cycles,27400
pimc_slice,bench_refresh_cycles,384
pimc_slice,bench_sample_cycles,3
pimc_slice,bench_update_cycles,91
pimc_slice,cell_area_um2,9869.61
pimc_slice,core_area_um2,18874.7
pimc_slice,die_area_um2,19475.4
pimc_slice,excepted_endpoints,0
pimc_slice,exceptions,2
pimc_slice,hold_slack_ns,0.004114
pimc_slice,period_ns,1.05006
pimc_slice,power_mw,54.6191
pimc_slice,setup_slack_ns,0.011221
pimc_slice,synth_cells,72445
pimc_slice,timed_endpoints,26746
pimc_slice,wire_length_um,387121
pimc_slice_eco,bench_cycles,27400
pimc_slice_eco,bench_refresh_cycles,384
pimc_slice_eco,bench_sample_cycles,3
pimc_slice_eco,bench_update_cycles,91
pimc_slice_eco,cell_area_um2,9869.61
pimc_slice_eco,core_area_um2,18874.7
pimc_slice_eco,die_area_um2,19475.4
pimc_slice_eco,excepted_endpoints,0
pimc_slice_eco,exceptions,2
pimc_slice_eco,hold_slack_ns,0.004114
pimc_slice_eco,period_ns,1.01725
pimc_slice_eco,power_mw,56.2141
pimc_slice_eco,setup_slack_ns,0.005124
pimc_slice_eco,synth_cells,72445
pimc_slice_eco,timed_endpoints,26746
pimc_slice_eco,wire_length_um,387121
pimc_top,bench_cycles,27400
pimc_top,bench_refresh_cycles,384
pimc_top,bench_sample_cycles,3
pimc_top,bench_update_cycles,91
pimc_top,cell_area_um2,3560.82
pimc_top,core_area_um2,149706
pimc_top,die_area_um2,151417
pimc_top,excepted_endpoints,380
pimc_top,exceptions,6
pimc_top,hold_slack_ns,0.019494
pimc_top,max_delays_ns,11.0501
pimc_top,period_ns,1.05006
pimc_top,setup_slack_ns,0.009078
pimc_top,synth_cells,21721
pimc_top,timed_endpoints,14236
pimc_top,wire_length_um,226919
