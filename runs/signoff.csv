name,figure,value
edenton_trg,bench_load_end_ns,144579
edenton_trg,bench_load_start_ns,72929
edenton_trg,bench_symbol_rate_mbd,750.087
edenton_trg,cell_area_um2,10906
edenton_trg,core_area_um2,41287.8
edenton_trg,die_area_um2,42255
edenton_trg,excepted_endpoints,400
edenton_trg,exceptions,15
edenton_trg,hold_slack_ns,0.007754
edenton_trg,max_delays_ns,1
edenton_trg,period_ns,1
edenton_trg,power_mw,81.5121
edenton_trg,setup_slack_ns,0.041208
edenton_trg,synth_cells,73158
edenton_trg,timed_endpoints,47720
edenton_trg,wire_length_um,536824
edenton_trg_eco1,bench_load_end_ns,144579
edenton_trg_eco1,bench_load_start_ns,72929
edenton_trg_eco1,bench_symbol_rate_mbd,750.087
edenton_trg_eco1,cell_area_um2,10927.2
edenton_trg_eco1,core_area_um2,41287.8
edenton_trg_eco1,die_area_um2,42255
edenton_trg_eco1,excepted_endpoints,400
edenton_trg_eco1,exceptions,15
edenton_trg_eco1,hold_slack_ns,0.006904
edenton_trg_eco1,max_delays_ns,1
edenton_trg_eco1,period_ns,1
edenton_trg_eco1,power_mw,123.231
edenton_trg_eco1,setup_slack_ns,0.03716
edenton_trg_eco1,synth_cells,72994
edenton_trg_eco1,timed_endpoints,49114
edenton_trg_eco1,wire_length_um,527618
