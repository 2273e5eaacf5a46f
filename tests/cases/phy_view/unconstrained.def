VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 255744 508000 ) ;
PINS 116 ;
    - pipe0_tx_data[0] + NET pipe0_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 496000 ) N ;
    - pipe0_rx_data[0] + NET pipe0_rx_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 492000 ) N ;
    - pipe0_phy_status[0] + NET pipe0_phy_status[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 488000 ) N ;
    - pipe0_pclk_change_ok[0] + NET pipe0_pclk_change_ok[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 484000 ) N ;
    - pipe0_tx_data[1] + NET pipe0_tx_data[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 480000 ) N ;
    - pipe0_rx_data[1] + NET pipe0_rx_data[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 476000 ) N ;
    - pipe0_phy_status[1] + NET pipe0_phy_status[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 472000 ) N ;
    - pipe0_pclk_change_ok[1] + NET pipe0_pclk_change_ok[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 468000 ) N ;
    - pipe0_width[1] + NET pipe0_width[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 464000 ) N ;
    - pipe0_width[0] + NET pipe0_width[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 460000 ) N ;
    - pipe0_rst_n + NET pipe0_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 456000 ) N ;
    - pipe0_rate[2] + NET pipe0_rate[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 452000 ) N ;
    - pipe0_rate[1] + NET pipe0_rate[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 448000 ) N ;
    - pipe0_rate[0] + NET pipe0_rate[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 444000 ) N ;
    - pipe0_pclk_change_ack + NET pipe0_pclk_change_ack + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 440000 ) N ;
    - pipe0_pclk + NET pipe0_pclk + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 436000 ) N ;
    - pipe0_max_pclk + NET pipe0_max_pclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 432000 ) N ;
    - pipe0_tx_data[2] + NET pipe0_tx_data[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 428000 ) N ;
    - pipe0_rx_data[2] + NET pipe0_rx_data[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 424000 ) N ;
    - pipe0_phy_status[2] + NET pipe0_phy_status[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 420000 ) N ;
    - pipe0_pclk_change_ok[2] + NET pipe0_pclk_change_ok[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 416000 ) N ;
    - pipe0_tx_data[3] + NET pipe0_tx_data[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 412000 ) N ;
    - pipe0_rx_data[3] + NET pipe0_rx_data[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 408000 ) N ;
    - pipe0_phy_status[3] + NET pipe0_phy_status[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 404000 ) N ;
    - pipe0_pclk_change_ok[3] + NET pipe0_pclk_change_ok[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 400000 ) N ;
    - pipe1_tx_data[0] + NET pipe1_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 372000 ) N ;
    - pipe1_rx_data[0] + NET pipe1_rx_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 368000 ) N ;
    - pipe1_phy_status[0] + NET pipe1_phy_status[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 364000 ) N ;
    - pipe1_pclk_change_ok[0] + NET pipe1_pclk_change_ok[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 360000 ) N ;
    - pipe1_tx_data[1] + NET pipe1_tx_data[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 356000 ) N ;
    - pipe1_rx_data[1] + NET pipe1_rx_data[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 352000 ) N ;
    - pipe1_phy_status[1] + NET pipe1_phy_status[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 348000 ) N ;
    - pipe1_pclk_change_ok[1] + NET pipe1_pclk_change_ok[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 344000 ) N ;
    - pipe1_width[1] + NET pipe1_width[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 340000 ) N ;
    - pipe1_width[0] + NET pipe1_width[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 336000 ) N ;
    - pipe1_rst_n + NET pipe1_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 332000 ) N ;
    - pipe1_rate[2] + NET pipe1_rate[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 328000 ) N ;
    - pipe1_rate[1] + NET pipe1_rate[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 324000 ) N ;
    - pipe1_rate[0] + NET pipe1_rate[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 320000 ) N ;
    - pipe1_pclk_change_ack + NET pipe1_pclk_change_ack + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 316000 ) N ;
    - pipe1_pclk + NET pipe1_pclk + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 312000 ) N ;
    - pipe1_max_pclk + NET pipe1_max_pclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 308000 ) N ;
    - pipe1_tx_data[2] + NET pipe1_tx_data[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 304000 ) N ;
    - pipe1_rx_data[2] + NET pipe1_rx_data[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 300000 ) N ;
    - pipe1_phy_status[2] + NET pipe1_phy_status[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 296000 ) N ;
    - pipe1_pclk_change_ok[2] + NET pipe1_pclk_change_ok[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 292000 ) N ;
    - pipe1_tx_data[3] + NET pipe1_tx_data[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 288000 ) N ;
    - pipe1_rx_data[3] + NET pipe1_rx_data[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 284000 ) N ;
    - pipe1_phy_status[3] + NET pipe1_phy_status[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 280000 ) N ;
    - pipe1_pclk_change_ok[3] + NET pipe1_pclk_change_ok[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 276000 ) N ;
    - pipe2_tx_data[0] + NET pipe2_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 248000 ) N ;
    - pipe2_rx_data[0] + NET pipe2_rx_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 244000 ) N ;
    - pipe2_phy_status[0] + NET pipe2_phy_status[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 240000 ) N ;
    - pipe2_pclk_change_ok[0] + NET pipe2_pclk_change_ok[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 236000 ) N ;
    - pipe2_tx_data[1] + NET pipe2_tx_data[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 232000 ) N ;
    - pipe2_rx_data[1] + NET pipe2_rx_data[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 228000 ) N ;
    - pipe2_phy_status[1] + NET pipe2_phy_status[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 224000 ) N ;
    - pipe2_pclk_change_ok[1] + NET pipe2_pclk_change_ok[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 220000 ) N ;
    - pipe2_width[1] + NET pipe2_width[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 216000 ) N ;
    - pipe2_width[0] + NET pipe2_width[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 212000 ) N ;
    - pipe2_rst_n + NET pipe2_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 208000 ) N ;
    - pipe2_rate[2] + NET pipe2_rate[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 204000 ) N ;
    - pipe2_rate[1] + NET pipe2_rate[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 200000 ) N ;
    - pipe2_rate[0] + NET pipe2_rate[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 196000 ) N ;
    - pipe2_pclk_change_ack + NET pipe2_pclk_change_ack + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 192000 ) N ;
    - pipe2_pclk + NET pipe2_pclk + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 188000 ) N ;
    - pipe2_max_pclk + NET pipe2_max_pclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 184000 ) N ;
    - pipe2_tx_data[2] + NET pipe2_tx_data[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 180000 ) N ;
    - pipe2_rx_data[2] + NET pipe2_rx_data[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 176000 ) N ;
    - pipe2_phy_status[2] + NET pipe2_phy_status[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 172000 ) N ;
    - pipe2_pclk_change_ok[2] + NET pipe2_pclk_change_ok[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 168000 ) N ;
    - pipe2_tx_data[3] + NET pipe2_tx_data[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 164000 ) N ;
    - pipe2_rx_data[3] + NET pipe2_rx_data[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 160000 ) N ;
    - pipe2_phy_status[3] + NET pipe2_phy_status[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 156000 ) N ;
    - pipe2_pclk_change_ok[3] + NET pipe2_pclk_change_ok[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 152000 ) N ;
    - pipe3_tx_data[0] + NET pipe3_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 124000 ) N ;
    - pipe3_rx_data[0] + NET pipe3_rx_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 120000 ) N ;
    - pipe3_phy_status[0] + NET pipe3_phy_status[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 116000 ) N ;
    - pipe3_pclk_change_ok[0] + NET pipe3_pclk_change_ok[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 112000 ) N ;
    - pipe3_tx_data[1] + NET pipe3_tx_data[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 108000 ) N ;
    - pipe3_rx_data[1] + NET pipe3_rx_data[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 104000 ) N ;
    - pipe3_phy_status[1] + NET pipe3_phy_status[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 100000 ) N ;
    - pipe3_pclk_change_ok[1] + NET pipe3_pclk_change_ok[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 96000 ) N ;
    - pipe3_width[1] + NET pipe3_width[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 92000 ) N ;
    - pipe3_width[0] + NET pipe3_width[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 88000 ) N ;
    - pipe3_rst_n + NET pipe3_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 84000 ) N ;
    - pipe3_rate[2] + NET pipe3_rate[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 80000 ) N ;
    - pipe3_rate[1] + NET pipe3_rate[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 76000 ) N ;
    - pipe3_rate[0] + NET pipe3_rate[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 72000 ) N ;
    - pipe3_pclk_change_ack + NET pipe3_pclk_change_ack + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 68000 ) N ;
    - pipe3_pclk + NET pipe3_pclk + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 64000 ) N ;
    - pipe3_max_pclk + NET pipe3_max_pclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 60000 ) N ;
    - pipe3_tx_data[2] + NET pipe3_tx_data[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 56000 ) N ;
    - pipe3_rx_data[2] + NET pipe3_rx_data[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 52000 ) N ;
    - pipe3_phy_status[2] + NET pipe3_phy_status[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 48000 ) N ;
    - pipe3_pclk_change_ok[2] + NET pipe3_pclk_change_ok[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 44000 ) N ;
    - pipe3_tx_data[3] + NET pipe3_tx_data[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 40000 ) N ;
    - pipe3_rx_data[3] + NET pipe3_rx_data[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 36000 ) N ;
    - pipe3_phy_status[3] + NET pipe3_phy_status[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 32000 ) N ;
    - pipe3_pclk_change_ok[3] + NET pipe3_pclk_change_ok[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 28000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 255702 200000 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 255702 201000 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 255702 202000 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 255702 203000 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 255702 204000 ) N ;
    - fabric_rst_n + NET fabric_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 255702 205000 ) N ;
    - ll_tx_valid + NET ll_tx_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 255702 206000 ) N ;
    - ll_rx_valid + NET ll_rx_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 255702 207000 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 255702 208000 ) N ;
    - ahb_hrdata[0] + NET ahb_hrdata[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 255702 209000 ) N ;
    - fab_n_valid + NET fab_n_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 255702 210000 ) N ;
    - fab_s_valid + NET fab_s_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 255702 211000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 255702 212000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 255702 213000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 255702 214000 ) N ;
    - pipe3_spare + NET pipe3_spare + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 2000 ) N ;
END PINS
END DESIGN
