PIPE pins of the top
====================

Written by ``scripts/phy_view.py`` (``make phy-view``) from the DEF of ``lsp_top``,
whose pins section has the SHA-256 digest ``35789dd684723aed``. The same target writes
every pin with its position into ``pipe_pins.csv`` in its output folder.

Every PIPE pin is a 0.084 by 0.024 um shape on M4 at the west edge (x = 0.000 um).
The die is 255.744 by 508.000 um, and y counts from its south edge.

.. list-table:: Pins by quad and group, north to south
   :header-rows: 1

   * - quad
     - group
     - pins
     - northmost pin
     - y (um)
     - southmost pin
     - y (um)
     - closest pitch (um)
   * - 0
     - lane 0
     - 156
     - ``pipe0_tx_sync_header[1]``
     - 495.420
     - ``pipe0_pclk_change_ok[0]``
     - 468.588
     - 0.144
   * - 0
     - lane 1
     - 156
     - ``pipe0_tx_sync_header[3]``
     - 467.436
     - ``pipe0_pclk_change_ok[1]``
     - 441.564
     - 0.144
   * - 0
     - shared
     - 9
     - ``pipe0_width[1]``
     - 441.324
     - ``pipe0_max_pclk``
     - 438.684
     - 0.288
   * - 0
     - lane 2
     - 156
     - ``pipe0_tx_sync_header[5]``
     - 438.396
     - ``pipe0_pclk_change_ok[2]``
     - 412.572
     - 0.144
   * - 0
     - lane 3
     - 156
     - ``pipe0_tx_sync_header[7]``
     - 411.420
     - ``pipe0_pclk_change_ok[3]``
     - 384.588
     - 0.144
   * - 1
     - lane 0
     - 156
     - ``pipe1_tx_sync_header[1]``
     - 371.436
     - ``pipe1_pclk_change_ok[0]``
     - 344.604
     - 0.144
   * - 1
     - lane 1
     - 156
     - ``pipe1_tx_sync_header[3]``
     - 343.452
     - ``pipe1_pclk_change_ok[1]``
     - 317.580
     - 0.144
   * - 1
     - shared
     - 9
     - ``pipe1_width[1]``
     - 317.340
     - ``pipe1_max_pclk``
     - 314.700
     - 0.288
   * - 1
     - lane 2
     - 156
     - ``pipe1_tx_sync_header[5]``
     - 314.412
     - ``pipe1_pclk_change_ok[2]``
     - 288.588
     - 0.144
   * - 1
     - lane 3
     - 156
     - ``pipe1_tx_sync_header[7]``
     - 287.436
     - ``pipe1_pclk_change_ok[3]``
     - 260.604
     - 0.144
   * - 2
     - lane 0
     - 156
     - ``pipe2_tx_sync_header[1]``
     - 247.404
     - ``pipe2_pclk_change_ok[0]``
     - 220.572
     - 0.144
   * - 2
     - lane 1
     - 156
     - ``pipe2_tx_sync_header[3]``
     - 219.420
     - ``pipe2_pclk_change_ok[1]``
     - 193.548
     - 0.144
   * - 2
     - shared
     - 9
     - ``pipe2_width[1]``
     - 193.308
     - ``pipe2_max_pclk``
     - 190.668
     - 0.288
   * - 2
     - lane 2
     - 156
     - ``pipe2_tx_sync_header[5]``
     - 190.380
     - ``pipe2_pclk_change_ok[2]``
     - 164.556
     - 0.144
   * - 2
     - lane 3
     - 156
     - ``pipe2_tx_sync_header[7]``
     - 163.404
     - ``pipe2_pclk_change_ok[3]``
     - 136.572
     - 0.144
   * - 3
     - lane 0
     - 156
     - ``pipe3_tx_sync_header[1]``
     - 123.420
     - ``pipe3_pclk_change_ok[0]``
     - 96.588
     - 0.144
   * - 3
     - lane 1
     - 156
     - ``pipe3_tx_sync_header[3]``
     - 95.436
     - ``pipe3_pclk_change_ok[1]``
     - 69.564
     - 0.144
   * - 3
     - shared
     - 9
     - ``pipe3_width[1]``
     - 69.324
     - ``pipe3_max_pclk``
     - 66.684
     - 0.288
   * - 3
     - lane 2
     - 156
     - ``pipe3_tx_sync_header[5]``
     - 66.396
     - ``pipe3_pclk_change_ok[2]``
     - 40.572
     - 0.144
   * - 3
     - lane 3
     - 156
     - ``pipe3_tx_sync_header[7]``
     - 39.420
     - ``pipe3_pclk_change_ok[3]``
     - 12.588
     - 0.144

.. list-table:: Order within a lane group (lane i), north to south, in every lane group of every quad
   :header-rows: 1

   * - ports
     - pins
     - PHY direction
   * - ``pipe<k>_tx_sync_header[2i+1:2i]``
     - 2
     - input
   * - ``pipe<k>_tx_start_block[i]``
     - 1
     - input
   * - ``pipe<k>_tx_elec_idle[i]``
     - 1
     - input
   * - ``pipe<k>_tx_datak[8i+7:8i]``
     - 8
     - input
   * - ``pipe<k>_tx_data_valid[i]``
     - 1
     - input
   * - ``pipe<k>_tx_data[64i+63:64i]``
     - 64
     - input
   * - ``pipe<k>_rx_valid[i]``
     - 1
     - output
   * - ``pipe<k>_rx_sync_header[2i+1:2i]``
     - 2
     - output
   * - ``pipe<k>_rx_start_block[i]``
     - 1
     - output
   * - ``pipe<k>_rx_datak[8i+7:8i]``
     - 8
     - output
   * - ``pipe<k>_rx_data_valid[i]``
     - 1
     - output
   * - ``pipe<k>_rx_data[64i+63:64i]``
     - 64
     - output
   * - ``pipe<k>_phy_status[i]``
     - 1
     - output
   * - ``pipe<k>_pclk_change_ok[i]``
     - 1
     - output

.. list-table:: Order within the shared group, north to south
   :header-rows: 1

   * - ports
     - pins
     - PHY direction
   * - ``pipe<k>_width[1:0]``
     - 2
     - input
   * - ``pipe<k>_rst_n``
     - 1
     - output
   * - ``pipe<k>_rate[2:0]``
     - 3
     - input
   * - ``pipe<k>_pclk_change_ack``
     - 1
     - input
   * - ``pipe<k>_pclk``
     - 1
     - input
   * - ``pipe<k>_max_pclk``
     - 1
     - output

Within a group, the bits of a bus run from the most significant in the north to the least
significant in the south.
