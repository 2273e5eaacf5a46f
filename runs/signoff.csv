name,figure,value
lsp_quad,bench_rate_change_resume_cycles,46.7
lsp_quad,bench_rx_bytes_per_cycle,79.79
lsp_quad,bench_rx_latency_cycles,15.1
lsp_quad,bench_tx_bytes_per_cycle,79.8
lsp_quad,bench_tx_lane_skew_low_ps,235
lsp_quad,bench_tx_lane_skew_ps,235
lsp_quad,cell_area_um2,13316.6
lsp_quad,core_area_um2,20111.3
lsp_quad,die_area_um2,20369.7
lsp_quad,excepted_endpoints,82969
lsp_quad,exceptions,26
lsp_quad,hold_slack_ns,0.012436
lsp_quad,max_delays_ns,16.625
lsp_quad,period_ns,0.625
lsp_quad,power_mw,44.9159
lsp_quad,setup_slack_ns,0.00914
lsp_quad,synth_cells,77289
lsp_quad,timed_endpoints,112353
lsp_quad,wire_length_um,489168
lsp_top,bench_rate_change_resume_cycles,46.7
lsp_top,bench_rx_bytes_per_cycle,79.79
lsp_top,bench_rx_latency_cycles,15.1
lsp_top,bench_tx_bytes_per_cycle,79.8
lsp_top,bench_tx_lane_skew_low_ps,235
lsp_top,bench_tx_lane_skew_ps,235
lsp_top,cell_area_um2,7667.8
lsp_top,core_area_um2,129885
lsp_top,die_area_um2,129918
lsp_top,excepted_endpoints,49424
lsp_top,exceptions,24
lsp_top,hold_slack_ns,0.000274
lsp_top,max_delays_ns,17.4583
lsp_top,multicycles,3
lsp_top,period_ns,0.625
lsp_top,power_mw,229.296
lsp_top,setup_slack_ns,-0.063468
lsp_top,synth_cells,34538
lsp_top,timed_endpoints,101274
lsp_top,wire_length_um,1.16924e+06
