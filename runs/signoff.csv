name,figure,value
lsp_quad,bench_rate_change_resume_cycles,47.3
lsp_quad,bench_rx_bytes_per_cycle,79.83
lsp_quad,bench_rx_latency_cycles,14.9
lsp_quad,bench_tx_bytes_per_cycle,79.87
lsp_quad,bench_tx_lane_skew_low_ps,235
lsp_quad,bench_tx_lane_skew_ps,235
lsp_quad,cell_area_um2,13456.2
lsp_quad,core_area_um2,20111.3
lsp_quad,die_area_um2,20369.7
lsp_quad,excepted_endpoints,83172
lsp_quad,exceptions,26
lsp_quad,hold_slack_ns,0.009307
lsp_quad,max_delays_ns,16.625
lsp_quad,period_ns,0.625
lsp_quad,power_mw,46.6774
lsp_quad,setup_slack_ns,0.021778
lsp_quad,synth_cells,79158
lsp_quad,timed_endpoints,112733
lsp_quad,wire_length_um,516357
lsp_top,bench_rate_change_resume_cycles,47.3
lsp_top,bench_rx_bytes_per_cycle,79.83
lsp_top,bench_rx_latency_cycles,14.9
lsp_top,bench_tx_bytes_per_cycle,79.87
lsp_top,bench_tx_lane_skew_low_ps,235
lsp_top,bench_tx_lane_skew_ps,235
lsp_top,cell_area_um2,8106.42
lsp_top,core_area_um2,129885
lsp_top,die_area_um2,129918
lsp_top,excepted_endpoints,49632
lsp_top,exceptions,24
lsp_top,hold_slack_ns,0.00303
lsp_top,max_delays_ns,17.4583
lsp_top,multicycles,3
lsp_top,period_ns,0.625
lsp_top,power_mw,79.3232
lsp_top,setup_slack_ns,-0.069832
lsp_top,synth_cells,35041
lsp_top,timed_endpoints,101706
lsp_top,wire_length_um,1.27251e+06
