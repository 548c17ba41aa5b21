name,figure,value
decoder_partition,bench_cycles,17326
decoder_partition,bench_decodes_per_block,384
decoder_partition,bench_latency_cycles,2889
decoder_partition,bench_wbq_high,24
decoder_partition,cell_area_um2,6501.92
decoder_partition,core_area_um2,15560.1
decoder_partition,die_area_um2,16656.5
decoder_partition,excepted_endpoints,0
decoder_partition,exceptions,5
decoder_partition,hold_slack_ns,0.008358
decoder_partition,period_ns,1
decoder_partition,power_mw,53.1255
decoder_partition,setup_slack_ns,0.096856
decoder_partition,synth_cells,33881
decoder_partition,timed_endpoints,33550
decoder_partition,wire_length_um,293880
decoder_partition_eco,bench_cycles,17326
decoder_partition_eco,bench_decodes_per_block,384
decoder_partition_eco,bench_latency_cycles,2889
decoder_partition_eco,bench_wbq_high,24
decoder_partition_eco,cell_area_um2,6502.4
decoder_partition_eco,core_area_um2,15560.1
decoder_partition_eco,die_area_um2,16656.5
decoder_partition_eco,excepted_endpoints,0
decoder_partition_eco,exceptions,5
decoder_partition_eco,hold_slack_ns,0.008358
decoder_partition_eco,period_ns,1
decoder_partition_eco,power_mw,53.126
decoder_partition_eco,setup_slack_ns,0.096843
decoder_partition_eco,synth_cells,33843
decoder_partition_eco,timed_endpoints,33550
decoder_partition_eco,wire_length_um,293919
decoder_partition_r11,bench_cycles,17326
decoder_partition_r11,bench_decodes_per_block,384
decoder_partition_r11,bench_latency_cycles,2889
decoder_partition_r11,bench_wbq_high,24
decoder_partition_r11,cell_area_um2,5989.27
decoder_partition_r11,core_area_um2,14893.8
decoder_partition_r11,die_area_um2,15966.8
decoder_partition_r11,excepted_endpoints,0
decoder_partition_r11,exceptions,5
decoder_partition_r11,hold_slack_ns,0.008711
decoder_partition_r11,period_ns,1
decoder_partition_r11,power_mw,36.6959
decoder_partition_r11,setup_slack_ns,0.064748
decoder_partition_r11,synth_cells,30862
decoder_partition_r11,timed_endpoints,32792
decoder_partition_r11,wire_length_um,267249
decoder_partition_r12,bench_cycles,17326
decoder_partition_r12,bench_decodes_per_block,384
decoder_partition_r12,bench_latency_cycles,2889
decoder_partition_r12,bench_wbq_high,24
decoder_partition_r12,cell_area_um2,5989.27
decoder_partition_r12,core_area_um2,14893.8
decoder_partition_r12,die_area_um2,15966.8
decoder_partition_r12,excepted_endpoints,0
decoder_partition_r12,exceptions,5
decoder_partition_r12,hold_slack_ns,0.008711
decoder_partition_r12,period_ns,1
decoder_partition_r12,power_mw,36.6959
decoder_partition_r12,setup_slack_ns,0.064748
decoder_partition_r12,synth_cells,30864
decoder_partition_r12,timed_endpoints,32792
decoder_partition_r12,wire_length_um,267249
decoder_partition_r13,bench_cycles,17326
decoder_partition_r13,bench_decodes_per_block,384
decoder_partition_r13,bench_latency_cycles,2889
decoder_partition_r13,bench_wbq_high,24
decoder_partition_r13,cell_area_um2,6058.63
decoder_partition_r13,core_area_um2,14893.8
decoder_partition_r13,die_area_um2,15966.8
decoder_partition_r13,excepted_endpoints,0
decoder_partition_r13,exceptions,5
decoder_partition_r13,hold_slack_ns,0.007003
decoder_partition_r13,period_ns,0.8
decoder_partition_r13,power_mw,45.7812
decoder_partition_r13,setup_slack_ns,0.032958
decoder_partition_r13,synth_cells,31282
decoder_partition_r13,timed_endpoints,32794
decoder_partition_r13,wire_length_um,265309
decoder_partition_r131,bench_cycles,17326
decoder_partition_r131,bench_decodes_per_block,384
decoder_partition_r131,bench_latency_cycles,2889
decoder_partition_r131,bench_wbq_high,24
decoder_partition_r131,cell_area_um2,6395.31
decoder_partition_r131,core_area_um2,15560.1
decoder_partition_r131,die_area_um2,16656.5
decoder_partition_r131,excepted_endpoints,0
decoder_partition_r131,exceptions,5
decoder_partition_r131,hold_slack_ns,0.001232
decoder_partition_r131,period_ns,0.8
decoder_partition_r131,power_mw,45.8553
decoder_partition_r131,setup_slack_ns,0.031567
decoder_partition_r131,synth_cells,33514
decoder_partition_r131,timed_endpoints,33570
decoder_partition_r131,wire_length_um,283385
staircase_decoder,bench_cycles,17326
staircase_decoder,bench_decodes_per_block,384
staircase_decoder,bench_latency_cycles,2889
staircase_decoder,bench_wbq_high,24
staircase_decoder,cell_area_um2,2861.32
staircase_decoder,core_area_um2,14735.8
staircase_decoder,die_area_um2,135362
staircase_decoder,excepted_endpoints,428
staircase_decoder,exceptions,11
staircase_decoder,hold_slack_ns,0.005008
staircase_decoder,max_delays_ns,1
staircase_decoder,period_ns,1
staircase_decoder,power_mw,326.346
staircase_decoder,setup_slack_ns,0.154875
staircase_decoder,synth_cells,11027
staircase_decoder,timed_endpoints,21147
staircase_decoder,wire_length_um,272388
staircase_decoder_eco,bench_cycles,17326
staircase_decoder_eco,bench_decodes_per_block,384
staircase_decoder_eco,bench_latency_cycles,2889
staircase_decoder_eco,bench_wbq_high,24
staircase_decoder_eco,cell_area_um2,2861.32
staircase_decoder_eco,core_area_um2,14735.8
staircase_decoder_eco,die_area_um2,135362
staircase_decoder_eco,excepted_endpoints,428
staircase_decoder_eco,exceptions,11
staircase_decoder_eco,hold_slack_ns,0.005008
staircase_decoder_eco,max_delays_ns,1
staircase_decoder_eco,period_ns,1
staircase_decoder_eco,power_mw,326.349
staircase_decoder_eco,setup_slack_ns,0.154875
staircase_decoder_eco,synth_cells,11027
staircase_decoder_eco,timed_endpoints,21147
staircase_decoder_eco,wire_length_um,272388
staircase_decoder_r11,bench_cycles,17326
staircase_decoder_r11,bench_decodes_per_block,384
staircase_decoder_r11,bench_latency_cycles,2889
staircase_decoder_r11,bench_wbq_high,24
staircase_decoder_r11,cell_area_um2,2799.97
staircase_decoder_r11,core_area_um2,14452.2
staircase_decoder_r11,die_area_um2,130501
staircase_decoder_r11,excepted_endpoints,428
staircase_decoder_r11,exceptions,11
staircase_decoder_r11,hold_slack_ns,0.009562
staircase_decoder_r11,max_delays_ns,1
staircase_decoder_r11,period_ns,1
staircase_decoder_r11,power_mw,227.916
staircase_decoder_r11,setup_slack_ns,0.170939
staircase_decoder_r11,synth_cells,11027
staircase_decoder_r11,timed_endpoints,21147
staircase_decoder_r11,wire_length_um,265816
staircase_decoder_r12,bench_cycles,17326
staircase_decoder_r12,bench_decodes_per_block,384
staircase_decoder_r12,bench_latency_cycles,2889
staircase_decoder_r12,bench_wbq_high,24
staircase_decoder_r12,cell_area_um2,2799.97
staircase_decoder_r12,core_area_um2,14452.2
staircase_decoder_r12,die_area_um2,130501
staircase_decoder_r12,excepted_endpoints,428
staircase_decoder_r12,exceptions,11
staircase_decoder_r12,hold_slack_ns,0.009562
staircase_decoder_r12,max_delays_ns,1
staircase_decoder_r12,period_ns,1
staircase_decoder_r12,power_mw,227.916
staircase_decoder_r12,setup_slack_ns,0.170939
staircase_decoder_r12,synth_cells,11027
staircase_decoder_r12,timed_endpoints,21147
staircase_decoder_r12,wire_length_um,265816
staircase_decoder_r13,bench_cycles,17326
staircase_decoder_r13,bench_decodes_per_block,384
staircase_decoder_r13,bench_latency_cycles,2889
staircase_decoder_r13,bench_wbq_high,24
staircase_decoder_r13,cell_area_um2,2779.6
staircase_decoder_r13,core_area_um2,14452.2
staircase_decoder_r13,die_area_um2,130501
staircase_decoder_r13,excepted_endpoints,428
staircase_decoder_r13,exceptions,11
staircase_decoder_r13,hold_slack_ns,0.009474
staircase_decoder_r13,max_delays_ns,0.8
staircase_decoder_r13,period_ns,0.8
staircase_decoder_r13,power_mw,284.286
staircase_decoder_r13,setup_slack_ns,0.050664
staircase_decoder_r13,synth_cells,11086
staircase_decoder_r13,timed_endpoints,21147
staircase_decoder_r13,wire_length_um,268566
staircase_decoder_r131,bench_cycles,17326
staircase_decoder_r131,bench_decodes_per_block,384
staircase_decoder_r131,bench_latency_cycles,2889
staircase_decoder_r131,bench_wbq_high,24
staircase_decoder_r131,cell_area_um2,2799.7
staircase_decoder_r131,core_area_um2,14735.8
staircase_decoder_r131,die_area_um2,135362
staircase_decoder_r131,excepted_endpoints,428
staircase_decoder_r131,exceptions,11
staircase_decoder_r131,hold_slack_ns,0.006396
staircase_decoder_r131,max_delays_ns,0.8
staircase_decoder_r131,period_ns,0.8
staircase_decoder_r131,power_mw,284.746
staircase_decoder_r131,setup_slack_ns,0.052829
staircase_decoder_r131,synth_cells,11086
staircase_decoder_r131,timed_endpoints,21147
staircase_decoder_r131,wire_length_um,270732
