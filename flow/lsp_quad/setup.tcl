set design lsp_quad
set lanes 4

# OUTLINE
# The height is that of four abutted RAMs at the top, the width follows the cell area.
set die_height 112.0
set utilization 0.66
set core_margin_x 0.54
set core_margin_y 0.27
set width_grid 0.432

# LAYERS
set signal_layers M2-M5
set clock_layers M4-M5
set side_pin_layer M4

# PLACEMENT
set place_density 0.70
set buffer_ports 1

# CLOCK TREE
set clock_root_cell BUFx12f_ASAP7_75t_L
set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set hold_margin 10

# SCAN
# The enable synchronizers of the clock generator stay plain flops, as do the reset
# synchronizers, whose asynchronous flops have no scan twin.
set scan_exclude {u_clkgen/*_enable_sync*}
set scan_lockup_cell DLLx1_ASAP7_75t_L

proc level_place_setup {} {
}
