name,figure,value
bert_hub,bench_error_to_trigger_cycles,4
bert_hub,bench_symbols_per_kcycle,4000
bert_hub,cell_area_um2,3804.33
bert_hub,core_area_um2,8167.13
bert_hub,die_area_um2,8297.64
bert_hub,excepted_endpoints,0
bert_hub,exceptions,2
bert_hub,hold_slack_ns,0.004709
bert_hub,period_ns,0.888889
bert_hub,power_mw,12.212
bert_hub,setup_slack_ns,0.002611
bert_hub,synth_cells,15771
bert_hub,timed_endpoints,22008
bert_hub,wire_length_um,174857
bert_lane,bench_error_to_trigger_cycles,4
bert_lane,bench_symbols_per_kcycle,4000
bert_lane,cell_area_um2,2719.64
bert_lane,core_area_um2,9498.23
bert_lane,die_area_um2,9603.85
bert_lane,excepted_endpoints,0
bert_lane,exceptions,2
bert_lane,hold_slack_ns,0.009442
bert_lane,period_ns,0.888889
bert_lane,power_mw,27.3577
bert_lane,setup_slack_ns,0.0021
bert_lane,synth_cells,16492
bert_lane,timed_endpoints,12012
bert_lane,wire_length_um,128494
bert_top,bench_error_to_trigger_cycles,4
bert_top,bench_symbols_per_kcycle,4000
bert_top,cell_area_um2,1731.35
bert_top,core_area_um2,61792.2
bert_top,die_area_um2,62063.8
bert_top,excepted_endpoints,16
bert_top,exceptions,10
bert_top,hold_slack_ns,0.010397
bert_top,max_delays_ns,0.4
bert_top,period_ns,0.888889
bert_top,power_mw,124.421
bert_top,setup_slack_ns,0.017761
bert_top,synth_cells,5077
bert_top,timed_endpoints,10082
bert_top,wire_length_um,181473
