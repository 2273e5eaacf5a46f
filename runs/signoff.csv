name,figure,value
lsp_quad,bench_rate_change_resume_cycles,46.7
lsp_quad,bench_rx_bytes_per_cycle,79.79
lsp_quad,bench_rx_latency_cycles,15.1
lsp_quad,bench_tx_bytes_per_cycle,79.8
lsp_quad,bench_tx_lane_skew_low_ps,235
lsp_quad,bench_tx_lane_skew_ps,235
lsp_quad,cell_area_um2,13044.7
lsp_quad,core_area_um2,20111.3
lsp_quad,die_area_um2,20369.7
lsp_quad,hold_slack_ns,0.007577
lsp_quad,period_ns,0.625
lsp_quad,power_mw,45.2437
lsp_quad,setup_slack_ns,0.025164
lsp_quad,synth_cells,77289
lsp_quad,wire_length_um,501966
