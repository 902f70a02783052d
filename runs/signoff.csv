name,figure,value
riverain_dfe,bench_burst_cycles,15672
riverain_dfe,bench_cycles,200943
riverain_dfe,bench_latency_cycles,15685
riverain_dfe,bench_window_wait_hclk,10
riverain_dfe,cell_area_um2,490079
riverain_dfe,core_area_um2,4.83174e+06
riverain_dfe,die_area_um2,4.94539e+06
riverain_dfe,excepted_endpoints,5470
riverain_dfe,exceptions,14
riverain_dfe,hold_slack_ns,0.044351
riverain_dfe,max_delays_ns,12.82
riverain_dfe,period_ns,12.82
riverain_dfe,power_mw,45.9544
riverain_dfe,setup_slack_ns,0.107418
riverain_dfe,synth_cells,58951
riverain_dfe,timed_endpoints,17634
riverain_dfe,wire_length_um,3.14213e+06
