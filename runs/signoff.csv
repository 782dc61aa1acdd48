name,figure,value
lazulite_edm,bench_count_tokens_per_kcycle,1000
lazulite_edm,bench_cycles,38653
lazulite_edm,bench_first_address_latency_cycles,272
lazulite_edm,bench_rx_beats_per_kcycle,1000
lazulite_edm,bench_tx_beats_per_kcycle,1000
lazulite_edm,cell_area_um2,14958.6
lazulite_edm,core_area_um2,86902.6
lazulite_edm,die_area_um2,89538.9
lazulite_edm,excepted_endpoints,380
lazulite_edm,exceptions,16
lazulite_edm,hold_slack_ns,0.006093
lazulite_edm,max_delays_ns,15.7407
lazulite_edm,period_ns,0.7407
lazulite_edm,power_mw,362.842
lazulite_edm,setup_slack_ns,0.006002
lazulite_edm,synth_cells,71644
lazulite_edm,timed_endpoints,108008
lazulite_edm,wire_length_um,1.46428e+06
lazulite_edm_1500mhz,bench_count_tokens_per_kcycle,1000
lazulite_edm_1500mhz,bench_cycles,39014
lazulite_edm_1500mhz,bench_first_address_latency_cycles,272
lazulite_edm_1500mhz,bench_rx_beats_per_kcycle,1000
lazulite_edm_1500mhz,bench_tx_beats_per_kcycle,1000
lazulite_edm_1500mhz,cell_area_um2,14932.6
lazulite_edm_1500mhz,core_area_um2,87912.3
lazulite_edm_1500mhz,die_area_um2,90563.7
lazulite_edm_1500mhz,excepted_endpoints,380
lazulite_edm_1500mhz,exceptions,16
lazulite_edm_1500mhz,hold_slack_ns,0.005139
lazulite_edm_1500mhz,max_delays_ns,15.6667
lazulite_edm_1500mhz,period_ns,0.6667
lazulite_edm_1500mhz,power_mw,402.731
lazulite_edm_1500mhz,setup_slack_ns,0.003001
lazulite_edm_1500mhz,synth_cells,71731
lazulite_edm_1500mhz,timed_endpoints,108014
lazulite_edm_1500mhz,wire_length_um,1.42288e+06
lazulite_edm_2lane,bench_count_tokens_per_kcycle,250
lazulite_edm_2lane,bench_cycles,39403
lazulite_edm_2lane,bench_first_address_latency_cycles,278
lazulite_edm_2lane,bench_rx_beats_per_kcycle,1000
lazulite_edm_2lane,bench_tx_beats_per_kcycle,1000
lazulite_edm_2lane,cell_area_um2,12315.6
lazulite_edm_2lane,core_area_um2,81663.1
lazulite_edm_2lane,die_area_um2,84219.4
lazulite_edm_2lane,excepted_endpoints,380
lazulite_edm_2lane,exceptions,16
lazulite_edm_2lane,hold_slack_ns,0.004735
lazulite_edm_2lane,max_delays_ns,15.7407
lazulite_edm_2lane,period_ns,0.7407
lazulite_edm_2lane,power_mw,307.691
lazulite_edm_2lane,setup_slack_ns,0.006521
lazulite_edm_2lane,synth_cells,55478
lazulite_edm_2lane,timed_endpoints,94204
lazulite_edm_2lane,wire_length_um,1.20391e+06
lazulite_edm_eco1,bench_count_tokens_per_kcycle,1000
lazulite_edm_eco1,bench_cycles,38653
lazulite_edm_eco1,bench_first_address_latency_cycles,272
lazulite_edm_eco1,bench_rx_beats_per_kcycle,1000
lazulite_edm_eco1,bench_tx_beats_per_kcycle,1000
lazulite_edm_eco1,cell_area_um2,14985.9
lazulite_edm_eco1,core_area_um2,86902.6
lazulite_edm_eco1,die_area_um2,89538.9
lazulite_edm_eco1,excepted_endpoints,372
lazulite_edm_eco1,exceptions,16
lazulite_edm_eco1,hold_slack_ns,0.00368
lazulite_edm_eco1,max_delays_ns,15.7407
lazulite_edm_eco1,period_ns,0.7407
lazulite_edm_eco1,power_mw,362.127
lazulite_edm_eco1,setup_slack_ns,0.014223
lazulite_edm_eco1,synth_cells,71521
lazulite_edm_eco1,timed_endpoints,107988
lazulite_edm_eco1,wire_length_um,1.38881e+06
lazulite_edm_low_power,bench_count_tokens_per_kcycle,1000
lazulite_edm_low_power,bench_cycles,38653
lazulite_edm_low_power,bench_first_address_latency_cycles,272
lazulite_edm_low_power,bench_rx_beats_per_kcycle,1000
lazulite_edm_low_power,bench_tx_beats_per_kcycle,1000
lazulite_edm_low_power,cell_area_um2,15013.4
lazulite_edm_low_power,core_area_um2,86902.6
lazulite_edm_low_power,die_area_um2,89538.9
lazulite_edm_low_power,excepted_endpoints,380
lazulite_edm_low_power,exceptions,16
lazulite_edm_low_power,hold_slack_ns,0.005629
lazulite_edm_low_power,max_delays_ns,15.7407
lazulite_edm_low_power,period_ns,0.7407
lazulite_edm_low_power,power_mw,206.852
lazulite_edm_low_power,setup_slack_ns,0.007445
lazulite_edm_low_power,synth_cells,71676
lazulite_edm_low_power,timed_endpoints,108126
lazulite_edm_low_power,wire_length_um,1.50285e+06
lazulite_edm_wide_sram,bench_count_tokens_per_kcycle,1000
lazulite_edm_wide_sram,bench_cycles,38653
lazulite_edm_wide_sram,bench_first_address_latency_cycles,272
lazulite_edm_wide_sram,bench_rx_beats_per_kcycle,1000
lazulite_edm_wide_sram,bench_tx_beats_per_kcycle,1000
lazulite_edm_wide_sram,cell_area_um2,14976.3
lazulite_edm_wide_sram,core_area_um2,86902.6
lazulite_edm_wide_sram,die_area_um2,89538.9
lazulite_edm_wide_sram,excepted_endpoints,380
lazulite_edm_wide_sram,exceptions,16
lazulite_edm_wide_sram,hold_slack_ns,0.005367
lazulite_edm_wide_sram,max_delays_ns,15.7407
lazulite_edm_wide_sram,period_ns,0.7407
lazulite_edm_wide_sram,power_mw,172.727
lazulite_edm_wide_sram,setup_slack_ns,0.023693
lazulite_edm_wide_sram,synth_cells,72046
lazulite_edm_wide_sram,timed_endpoints,107906
lazulite_edm_wide_sram,wire_length_um,1.48558e+06
