name,figure,value
lsp_quad,bench_rate_change_resume_cycles,47.3
lsp_quad,bench_rx_bytes_per_cycle,79.83
lsp_quad,bench_rx_latency_cycles,15.1
lsp_quad,bench_tx_bytes_per_cycle,79.77
lsp_quad,bench_tx_lane_skew_low_ps,369
lsp_quad,bench_tx_lane_skew_ps,765
lsp_quad,cell_area_um2,14082.3
lsp_quad,core_area_um2,20111.3
lsp_quad,die_area_um2,20369.7
lsp_quad,excepted_endpoints,85419
lsp_quad,exceptions,26
lsp_quad,hold_slack_ns,0.007506
lsp_quad,max_delays_ns,16.625
lsp_quad,period_ns,0.625
lsp_quad,power_mw,47.7917
lsp_quad,setup_slack_ns,0.018024
lsp_quad,synth_cells,81069
lsp_quad,timed_endpoints,117118
lsp_quad,wire_length_um,528417
lsp_top,bench_rate_change_resume_cycles,47.3
lsp_top,bench_rx_bytes_per_cycle,79.83
lsp_top,bench_rx_latency_cycles,15.1
lsp_top,bench_tx_bytes_per_cycle,79.77
lsp_top,bench_tx_lane_skew_low_ps,369
lsp_top,bench_tx_lane_skew_ps,765
lsp_top,cell_area_um2,7822.26
lsp_top,core_area_um2,129885
lsp_top,die_area_um2,129918
lsp_top,excepted_endpoints,49798
lsp_top,exceptions,24
lsp_top,hold_slack_ns,0.002832
lsp_top,max_delays_ns,17.4583
lsp_top,multicycles,3
lsp_top,period_ns,0.625
lsp_top,power_mw,267.916
lsp_top,setup_slack_ns,-0.025469
lsp_top,synth_cells,35129
lsp_top,timed_endpoints,102070
lsp_top,wire_length_um,1.28875e+06
