name,figure,value
nvme_tx_digest,bench_charged_rate_pct,50
nvme_tx_digest,bench_cycles,8499
nvme_tx_digest,bench_full_rate_pct,100
nvme_tx_digest,bench_latency_cycles,10
nvme_tx_digest,bench_model_full_rate_pct,100
nvme_tx_digest,bench_model_latency_cycles,10
nvme_tx_digest,cell_area_um2,12889.7
nvme_tx_digest,core_area_um2,30707.3
nvme_tx_digest,die_area_um2,32249.5
nvme_tx_digest,excepted_endpoints,1232
nvme_tx_digest,exceptions,20
nvme_tx_digest,hold_slack_ns,0.002507
nvme_tx_digest,max_delays_ns,16
nvme_tx_digest,period_ns,1
nvme_tx_digest,power_mw,109.863
nvme_tx_digest,setup_slack_ns,0.028714
nvme_tx_digest,synth_cells,76476
nvme_tx_digest,timed_endpoints,59782
nvme_tx_digest,wire_length_um,794447
nvme_tx_digest_eco,bench_charged_rate_pct,50
nvme_tx_digest_eco,bench_cycles,8694
nvme_tx_digest_eco,bench_full_rate_pct,100
nvme_tx_digest_eco,bench_latency_cycles,10
nvme_tx_digest_eco,bench_model_full_rate_pct,100
nvme_tx_digest_eco,bench_model_latency_cycles,10
nvme_tx_digest_eco,cell_area_um2,12893.9
nvme_tx_digest_eco,core_area_um2,30707.3
nvme_tx_digest_eco,die_area_um2,32249.5
nvme_tx_digest_eco,excepted_endpoints,1676
nvme_tx_digest_eco,exceptions,20
nvme_tx_digest_eco,hold_slack_ns,0.004151
nvme_tx_digest_eco,max_delays_ns,16
nvme_tx_digest_eco,period_ns,1
nvme_tx_digest_eco,power_mw,109.998
nvme_tx_digest_eco,setup_slack_ns,0.009545
nvme_tx_digest_eco,synth_cells,76584
nvme_tx_digest_eco,timed_endpoints,59833
nvme_tx_digest_eco,wire_length_um,814287
nvme_tx_digest_header_length,bench_charged_rate_pct,50
nvme_tx_digest_header_length,bench_cycles,8694
nvme_tx_digest_header_length,bench_full_rate_pct,100
nvme_tx_digest_header_length,bench_latency_cycles,10
nvme_tx_digest_header_length,bench_model_full_rate_pct,100
nvme_tx_digest_header_length,bench_model_latency_cycles,10
nvme_tx_digest_header_length,cell_area_um2,12757.1
nvme_tx_digest_header_length,core_area_um2,30707.3
nvme_tx_digest_header_length,die_area_um2,32249.5
nvme_tx_digest_header_length,excepted_endpoints,1252
nvme_tx_digest_header_length,exceptions,20
nvme_tx_digest_header_length,hold_slack_ns,0.011904
nvme_tx_digest_header_length,max_delays_ns,16
nvme_tx_digest_header_length,period_ns,1
nvme_tx_digest_header_length,power_mw,109.19
nvme_tx_digest_header_length,setup_slack_ns,0.028316
nvme_tx_digest_header_length,synth_cells,76362
nvme_tx_digest_header_length,timed_endpoints,59854
nvme_tx_digest_header_length,wire_length_um,786627
nvme_tx_digest_recovery,bench_charged_rate_pct,50
nvme_tx_digest_recovery,bench_cycles,8694
nvme_tx_digest_recovery,bench_full_rate_pct,100
nvme_tx_digest_recovery,bench_latency_cycles,10
nvme_tx_digest_recovery,bench_model_full_rate_pct,100
nvme_tx_digest_recovery,bench_model_latency_cycles,10
nvme_tx_digest_recovery,cell_area_um2,12735.5
nvme_tx_digest_recovery,core_area_um2,30707.3
nvme_tx_digest_recovery,die_area_um2,32249.5
nvme_tx_digest_recovery,excepted_endpoints,1676
nvme_tx_digest_recovery,exceptions,20
nvme_tx_digest_recovery,hold_slack_ns,0.007175
nvme_tx_digest_recovery,max_delays_ns,16
nvme_tx_digest_recovery,period_ns,1
nvme_tx_digest_recovery,power_mw,109.383
nvme_tx_digest_recovery,setup_slack_ns,0.015459
nvme_tx_digest_recovery,synth_cells,76584
nvme_tx_digest_recovery,timed_endpoints,59833
nvme_tx_digest_recovery,wire_length_um,813660
nvme_tx_digest_ring_reset,bench_charged_rate_pct,50
nvme_tx_digest_ring_reset,bench_cycles,8694
nvme_tx_digest_ring_reset,bench_full_rate_pct,100
nvme_tx_digest_ring_reset,bench_latency_cycles,10
nvme_tx_digest_ring_reset,bench_model_full_rate_pct,100
nvme_tx_digest_ring_reset,bench_model_latency_cycles,10
nvme_tx_digest_ring_reset,cell_area_um2,12737
nvme_tx_digest_ring_reset,core_area_um2,30707.3
nvme_tx_digest_ring_reset,die_area_um2,32249.5
nvme_tx_digest_ring_reset,excepted_endpoints,1252
nvme_tx_digest_ring_reset,exceptions,20
nvme_tx_digest_ring_reset,hold_slack_ns,0.007164
nvme_tx_digest_ring_reset,max_delays_ns,16
nvme_tx_digest_ring_reset,period_ns,1
nvme_tx_digest_ring_reset,power_mw,109.399
nvme_tx_digest_ring_reset,setup_slack_ns,0.023323
nvme_tx_digest_ring_reset,synth_cells,76579
nvme_tx_digest_ring_reset,timed_endpoints,59854
nvme_tx_digest_ring_reset,wire_length_um,809853
nvme_tx_digest_two_lane,bench_charged_rate_pct,100
nvme_tx_digest_two_lane,bench_cycles,8444
nvme_tx_digest_two_lane,bench_full_rate_pct,100
nvme_tx_digest_two_lane,bench_latency_cycles,10
nvme_tx_digest_two_lane,bench_model_charged_rate_pct,100
nvme_tx_digest_two_lane,bench_model_full_rate_pct,100
nvme_tx_digest_two_lane,bench_model_latency_cycles,10
nvme_tx_digest_two_lane,cell_area_um2,14085.5
nvme_tx_digest_two_lane,core_area_um2,32947.3
nvme_tx_digest_two_lane,die_area_um2,34544.1
nvme_tx_digest_two_lane,excepted_endpoints,1252
nvme_tx_digest_two_lane,exceptions,20
nvme_tx_digest_two_lane,hold_slack_ns,0.009997
nvme_tx_digest_two_lane,max_delays_ns,16
nvme_tx_digest_two_lane,period_ns,1
nvme_tx_digest_two_lane,power_mw,111.669
nvme_tx_digest_two_lane,setup_slack_ns,0.029656
nvme_tx_digest_two_lane,synth_cells,85439
nvme_tx_digest_two_lane,timed_endpoints,60902
nvme_tx_digest_two_lane,wire_length_um,894909
