name,figure,value
decoder_partition,bench_cycles,17326
decoder_partition,bench_decodes_per_block,384
decoder_partition,bench_latency_cycles,2889
decoder_partition,bench_wbq_high,24
decoder_partition,cell_area_um2,6451.5
decoder_partition,core_area_um2,15560.1
decoder_partition,die_area_um2,16656.5
decoder_partition,excepted_endpoints,0
decoder_partition,exceptions,5
decoder_partition,hold_slack_ns,0.006225
decoder_partition,period_ns,1
decoder_partition,power_mw,52.945
decoder_partition,setup_slack_ns,0.114971
decoder_partition,synth_cells,33892
decoder_partition,timed_endpoints,33506
decoder_partition,wire_length_um,271408
