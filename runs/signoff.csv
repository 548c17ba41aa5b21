name,figure,value
decoder_partition,bench_cycles,17326
decoder_partition,bench_decodes_per_block,384
decoder_partition,bench_latency_cycles,2889
decoder_partition,bench_wbq_high,24
decoder_partition,cell_area_um2,6488.45
decoder_partition,core_area_um2,15560.1
decoder_partition,die_area_um2,16656.5
decoder_partition,excepted_endpoints,0
decoder_partition,exceptions,5
decoder_partition,hold_slack_ns,0.009114
decoder_partition,period_ns,1
decoder_partition,power_mw,53.0622
decoder_partition,setup_slack_ns,0.074738
decoder_partition,synth_cells,33892
decoder_partition,timed_endpoints,33506
decoder_partition,wire_length_um,282687
staircase_decoder,bench_cycles,17326
staircase_decoder,bench_decodes_per_block,384
staircase_decoder,bench_latency_cycles,2889
staircase_decoder,bench_wbq_high,24
staircase_decoder,cell_area_um2,2871.84
staircase_decoder,core_area_um2,14735.8
staircase_decoder,die_area_um2,135362
staircase_decoder,excepted_endpoints,428
staircase_decoder,exceptions,11
staircase_decoder,hold_slack_ns,0.006782
staircase_decoder,max_delays_ns,1
staircase_decoder,period_ns,1
staircase_decoder,power_mw,326.047
staircase_decoder,setup_slack_ns,0.137572
staircase_decoder,synth_cells,11027
staircase_decoder,timed_endpoints,21147
staircase_decoder,wire_length_um,275065
