name,figure,value
lsp_quad,bench_rate_change_resume_cycles,47.3
lsp_quad,bench_rx_bytes_per_cycle,79.83
lsp_quad,bench_rx_latency_cycles,14.9
lsp_quad,bench_tx_bytes_per_cycle,79.77
lsp_quad,bench_tx_lane_skew_low_ps,369
lsp_quad,bench_tx_lane_skew_ps,765
lsp_quad,cell_area_um2,14248
lsp_quad,core_area_um2,20111.3
lsp_quad,die_area_um2,20369.7
lsp_quad,excepted_endpoints,85907
lsp_quad,exceptions,26
lsp_quad,hold_slack_ns,0.012033
lsp_quad,max_delays_ns,20.875
lsp_quad,period_ns,0.625
lsp_quad,power_mw,49.5575
lsp_quad,setup_slack_ns,0.013872
lsp_quad,synth_cells,81529
lsp_quad,timed_endpoints,117739
lsp_quad,wire_length_um,532512
lsp_top,bench_rate_change_resume_cycles,47.3
lsp_top,bench_rx_bytes_per_cycle,79.83
lsp_top,bench_rx_latency_cycles,14.9
lsp_top,bench_tx_bytes_per_cycle,79.77
lsp_top,bench_tx_lane_skew_low_ps,369
lsp_top,bench_tx_lane_skew_ps,765
lsp_top,cell_area_um2,7890.71
lsp_top,core_area_um2,129885
lsp_top,die_area_um2,129918
lsp_top,excepted_endpoints,49905
lsp_top,exceptions,24
lsp_top,hold_slack_ns,-0.004745
lsp_top,max_delays_ns,17.4583
lsp_top,multicycles,3
lsp_top,period_ns,0.625
lsp_top,power_mw,275.538
lsp_top,setup_slack_ns,-0.041942
lsp_top,synth_cells,35474
lsp_top,timed_endpoints,102432
lsp_top,wire_length_um,1.2444e+06
