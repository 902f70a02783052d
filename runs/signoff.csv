name,figure,value
riverain_dfe,bench_burst_cycles,15672
riverain_dfe,bench_cycles,200943
riverain_dfe,bench_latency_cycles,15685
riverain_dfe,bench_window_wait_hclk,10
riverain_dfe,cell_area_um2,484274
riverain_dfe,core_area_um2,4.83174e+06
riverain_dfe,die_area_um2,4.94539e+06
riverain_dfe,excepted_endpoints,5353
riverain_dfe,exceptions,14
riverain_dfe,hold_slack_ns,0.054065
riverain_dfe,max_delays_ns,12.82
riverain_dfe,period_ns,12.82
riverain_dfe,power_mw,45.8812
riverain_dfe,setup_slack_ns,0.106297
riverain_dfe,synth_cells,57902
riverain_dfe,timed_endpoints,17278
riverain_dfe,wire_length_um,3.08909e+06
