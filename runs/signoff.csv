name,figure,value
merbabu_pcc,bench_words_per_us,125.04
merbabu_pcc,cell_area_um2,898511
merbabu_pcc,core_area_um2,3.4048e+06
merbabu_pcc,die_area_um2,3.42792e+06
merbabu_pcc,excepted_endpoints,796
merbabu_pcc,exceptions,24
merbabu_pcc,hold_slack_ns,0.078821
merbabu_pcc,max_delays_ns,5
merbabu_pcc,period_ns,7.5
merbabu_pcc,power_mw,73.3217
merbabu_pcc,setup_slack_ns,0.279576
merbabu_pcc,synth_cells,46299
merbabu_pcc,timed_endpoints,37994
merbabu_pcc,wire_length_um,3.1654e+06
merbabu_pcc_eco,bench_words_per_us,125.04
merbabu_pcc_eco,cell_area_um2,916648
merbabu_pcc_eco,core_area_um2,3.4048e+06
merbabu_pcc_eco,die_area_um2,3.42792e+06
merbabu_pcc_eco,excepted_endpoints,800
merbabu_pcc_eco,exceptions,24
merbabu_pcc_eco,hold_slack_ns,0.067946
merbabu_pcc_eco,max_delays_ns,5
merbabu_pcc_eco,period_ns,7.5
merbabu_pcc_eco,power_mw,75.5763
merbabu_pcc_eco,setup_slack_ns,0.198944
merbabu_pcc_eco,synth_cells,46599
merbabu_pcc_eco,timed_endpoints,38126
merbabu_pcc_eco,wire_length_um,3.21727e+06
