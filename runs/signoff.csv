name,figure,value
bert_lane,bench_symbols_per_kcycle,4000
bert_lane,cell_area_um2,2756.23
bert_lane,core_area_um2,9477.93
bert_lane,die_area_um2,9583.43
bert_lane,excepted_endpoints,0
bert_lane,exceptions,2
bert_lane,hold_slack_ns,-0.010945
bert_lane,period_ns,0.888889
bert_lane,power_mw,27.8679
bert_lane,setup_slack_ns,-0.023836
bert_lane,synth_cells,16422
bert_lane,timed_endpoints,12010
bert_lane,wire_length_um,130280
