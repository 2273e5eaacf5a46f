// Lane striping datapath top: four PHY quads, deskew, crossbars, sequencer, registers and feed-through.
module lsp_top
  import lsp_pkg::*;
(
  // PIPE, QUAD 0
  input  logic           pipe0_max_pclk,
  input  logic           pipe0_rst_n,
  output logic           pipe0_pclk,
  output logic [2:0]     pipe0_rate,
  output logic [1:0]     pipe0_width,
  output logic           pipe0_pclk_change_ack,
  input  logic [3:0]     pipe0_pclk_change_ok,
  input  logic [3:0]     pipe0_phy_status,
  output logic [255:0]   pipe0_tx_data,
  output logic [31:0]    pipe0_tx_datak,
  output logic [3:0]     pipe0_tx_data_valid,
  output logic [3:0]     pipe0_tx_start_block,
  output logic [7:0]     pipe0_tx_sync_header,
  output logic [3:0]     pipe0_tx_elec_idle,
  input  logic [255:0]   pipe0_rx_data,
  input  logic [31:0]    pipe0_rx_datak,
  input  logic [3:0]     pipe0_rx_valid,
  input  logic [3:0]     pipe0_rx_data_valid,
  input  logic [3:0]     pipe0_rx_start_block,
  input  logic [7:0]     pipe0_rx_sync_header,
  // PIPE, QUAD 1
  input  logic           pipe1_max_pclk,
  input  logic           pipe1_rst_n,
  output logic           pipe1_pclk,
  output logic [2:0]     pipe1_rate,
  output logic [1:0]     pipe1_width,
  output logic           pipe1_pclk_change_ack,
  input  logic [3:0]     pipe1_pclk_change_ok,
  input  logic [3:0]     pipe1_phy_status,
  output logic [255:0]   pipe1_tx_data,
  output logic [31:0]    pipe1_tx_datak,
  output logic [3:0]     pipe1_tx_data_valid,
  output logic [3:0]     pipe1_tx_start_block,
  output logic [7:0]     pipe1_tx_sync_header,
  output logic [3:0]     pipe1_tx_elec_idle,
  input  logic [255:0]   pipe1_rx_data,
  input  logic [31:0]    pipe1_rx_datak,
  input  logic [3:0]     pipe1_rx_valid,
  input  logic [3:0]     pipe1_rx_data_valid,
  input  logic [3:0]     pipe1_rx_start_block,
  input  logic [7:0]     pipe1_rx_sync_header,
  // PIPE, QUAD 2
  input  logic           pipe2_max_pclk,
  input  logic           pipe2_rst_n,
  output logic           pipe2_pclk,
  output logic [2:0]     pipe2_rate,
  output logic [1:0]     pipe2_width,
  output logic           pipe2_pclk_change_ack,
  input  logic [3:0]     pipe2_pclk_change_ok,
  input  logic [3:0]     pipe2_phy_status,
  output logic [255:0]   pipe2_tx_data,
  output logic [31:0]    pipe2_tx_datak,
  output logic [3:0]     pipe2_tx_data_valid,
  output logic [3:0]     pipe2_tx_start_block,
  output logic [7:0]     pipe2_tx_sync_header,
  output logic [3:0]     pipe2_tx_elec_idle,
  input  logic [255:0]   pipe2_rx_data,
  input  logic [31:0]    pipe2_rx_datak,
  input  logic [3:0]     pipe2_rx_valid,
  input  logic [3:0]     pipe2_rx_data_valid,
  input  logic [3:0]     pipe2_rx_start_block,
  input  logic [7:0]     pipe2_rx_sync_header,
  // PIPE, QUAD 3
  input  logic           pipe3_max_pclk,
  input  logic           pipe3_rst_n,
  output logic           pipe3_pclk,
  output logic [2:0]     pipe3_rate,
  output logic [1:0]     pipe3_width,
  output logic           pipe3_pclk_change_ack,
  input  logic [3:0]     pipe3_pclk_change_ok,
  input  logic [3:0]     pipe3_phy_status,
  output logic [255:0]   pipe3_tx_data,
  output logic [31:0]    pipe3_tx_datak,
  output logic [3:0]     pipe3_tx_data_valid,
  output logic [3:0]     pipe3_tx_start_block,
  output logic [7:0]     pipe3_tx_sync_header,
  output logic [3:0]     pipe3_tx_elec_idle,
  input  logic [255:0]   pipe3_rx_data,
  input  logic [31:0]    pipe3_rx_datak,
  input  logic [3:0]     pipe3_rx_valid,
  input  logic [3:0]     pipe3_rx_data_valid,
  input  logic [3:0]     pipe3_rx_start_block,
  input  logic [7:0]     pipe3_rx_sync_header,
  // LINK LAYER TX
  input  logic           ll_tx_valid,
  output logic           ll_tx_ready,
  input  logic [639:0]   ll_tx_data,
  input  logic [79:0]    ll_tx_k,
  input  logic [79:0]    ll_tx_os,
  input  logic [6:0]     ll_tx_bytes,
  input  logic [4:0]     ll_tx_skp_ok,
  // LINK LAYER RX
  output logic           ll_rx_valid,
  input  logic           ll_rx_ready,
  output logic [639:0]   ll_rx_data,
  output logic [79:0]    ll_rx_k,
  output logic [79:0]    ll_rx_os,
  output logic [6:0]     ll_rx_bytes,
  output logic [6:0]     ll_rx_stall_left,
  // LINK LAYER CONTROL
  input  logic           ll_ctl_valid,
  input  logic [2:0]     ll_ctl_rate,
  output logic           ll_ctl_ready,
  output logic           ll_ctl_done,
  output logic           ll_ctl_link_up,
  output logic [2:0]     ll_ctl_rate_now,
  // AHB-LITE
  input  logic           ahb_hsel,
  input  logic           ahb_hwrite,
  input  logic           ahb_hready,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  // FEED-THROUGH
  input  logic           fab_n_valid,
  input  logic [511:0]   fab_n_data,
  input  logic           fab_n_last,
  input  logic [7:0]     fab_n_id,
  input  logic [1:0]     fab_n_resp,
  output logic           fab_s_valid,
  output logic [511:0]   fab_s_data,
  output logic           fab_s_last,
  output logic [7:0]     fab_s_id,
  output logic [1:0]     fab_s_resp,
  // SCAN
  input  logic           scan_clk,
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [39:0]    scan_in,
  output logic [39:0]    scan_out,
  // CLOCKS AND RESETS
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           fabric_clk,
  input  logic           fabric_rst_n
);

  logic                        core_clk_root;
  logic [QUADS-1:0]            quad_scan_clk;
  logic                        fabric_clk_root;
  logic                        core_rst_sync_n;
  logic                        fabric_rst_sync_n;
  logic [QUADS*QUAD_CHAINS-1:0] quad_scan_out;

  logic [LINK_LANES-1:0]       lane_tx_valid;
  logic [LINK_LANES*40-1:0]    lane_tx_data;
  logic [LINK_LANES*5-1:0]     lane_tx_k;
  logic [LINK_LANES*5-1:0]     lane_tx_os;
  logic [LINK_LANES*3-1:0]     lane_tx_count;
  logic [LINK_LANES*3-1:0]     lane_tx_skp;
  logic [LINK_LANES-1:0]       lane_rx_valid;
  logic [LINK_LANES*40-1:0]    lane_rx_data;
  logic [LINK_LANES*5-1:0]     lane_rx_k;
  logic [LINK_LANES*5-1:0]     lane_rx_os;
  logic [LINK_LANES*3-1:0]     lane_rx_count;
  logic [LINK_LANES-1:0]       lane_rx_eieos;
  logic [LINK_LANES-1:0]       lane_rx_frame_end;
  logic [LINK_LANES-1:0]       lane_rx_skp;
  logic [LINK_LANES-1:0]       lane_rx_frame_timed;

  logic [QUADS*3-1:0]          ctl_rate;
  logic                        ctl_rate_go;
  logic [LINK_LANES-1:0]       ctl_lane_active;
  logic [LINK_LANES*4-1:0]     ctl_lane_number;
  logic                        ctl_tx_start;
  logic                        ctl_tx_drain;
  logic                        ctl_rx_frame;
  logic                        ctl_rx_rearm;
  logic [QUADS*3-1:0]          sts_rate;
  logic [QUADS-1:0]            sts_rate_done;
  logic [QUADS-1:0]            sts_pipe_ready;
  logic [QUADS-1:0]            sts_rate_settled;
  logic [QUADS-1:0]            sts_tx_room;
  logic [QUADS-1:0]            sts_tx_idle;
  logic [QUADS-1:0]            sts_rx_idle;
  logic [LINK_LANES-1:0]       sts_rx_eios;
  logic [QUADS-1:0]            sts_tx_underrun;
  logic [QUADS-1:0]            sts_rx_overflow;

  logic [2:0]                  link_width_log2;
  logic                        link_reversal;
  logic [31:0]                 skp_interval;
  logic                        control_restart;
  logic [2:0]                  width_log2;
  logic                        reversal;
  logic                        tx_enable;
  logic                        tx_flush;
  logic                        tx_go;
  logic                        rx_run;
  logic                        rx_hold;
  logic [2:0]                  rx_rate;
  logic                        busy;
  logic [QUADS-1:0]            quad_pipe_ready;
  logic                        error_tx_underrun;
  logic                        error_rx_overflow;
  logic                        error_quad_reset;

  logic                        tx_beat_valid;
  logic [639:0]                tx_beat_data;
  logic [79:0]                 tx_beat_k;
  logic [79:0]                 tx_beat_os;
  logic [6:0]                  tx_beat_bytes;
  logic [4:0]                  tx_beat_skp_ok;
  logic                        tx_beat_pop;
  logic                        tx_skid_empty;
  logic                        tx_ready_next;
  logic                        tx_crossbar_empty;
  logic [2:0]                  tx_beat_count;
  logic [2:0]                  tx_beat_skp;

  logic                        rx_accept;
  logic                        rx_pop;
  logic [LINK_LANES*55-1:0]    rx_head_words;
  logic                        rx_released;
  logic                        rx_deskew_empty;
  logic                        rx_deskew_starved;
  logic                        rx_inputs_ended;
  logic                        rx_crossbar_empty;
  logic                        rx_drop_error;
  logic                        rx_align_error;

  // CLOCK ROOTS AND RESETS
  // scan_mode puts scan_clk on both roots. The quads take their scan clock from the
  // core root too, which carries scan_clk in shift, through a gate beside each quad
  // that scan_mode opens, so that it reaches the quad from the core tree and not over
  // a wire of its own from the port, and stays still in the functional modes.
  lsp_clock_mux u_test_mux_core (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clk_root)
  );

  for (genvar k = 0; k < QUADS; k++) begin : g_quad_scan_clock
    lsp_clock_gate u_gate (
      .clk         (core_clk_root),
      .enable      (scan_mode),
      .test_enable (1'b0),
      .gclk        (quad_scan_clk[k])
    );
  end

  lsp_clock_mux u_test_mux_fabric (
    .clk0    (fabric_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (fabric_clk_root)
  );

  lsp_reset_sync u_core_reset_sync (
    .clk    (core_clk_root),
    .arst_n (core_rst_n),
    .rst_n  (core_rst_sync_n)
  );

  lsp_reset_sync u_fabric_reset_sync (
    .clk    (fabric_clk_root),
    .arst_n (fabric_rst_n),
    .rst_n  (fabric_rst_sync_n)
  );

  // QUADS
  lsp_quad u_quad0 (
    .pipe_max_pclk          (pipe0_max_pclk),
    .pipe_rst_n             (pipe0_rst_n),
    .pipe_pclk              (pipe0_pclk),
    .pipe_rate              (pipe0_rate),
    .pipe_width             (pipe0_width),
    .pipe_pclk_change_ack   (pipe0_pclk_change_ack),
    .pipe_pclk_change_ok    (pipe0_pclk_change_ok),
    .pipe_phy_status        (pipe0_phy_status),
    .pipe_tx_data           (pipe0_tx_data),
    .pipe_tx_datak          (pipe0_tx_datak),
    .pipe_tx_data_valid     (pipe0_tx_data_valid),
    .pipe_tx_start_block    (pipe0_tx_start_block),
    .pipe_tx_sync_header    (pipe0_tx_sync_header),
    .pipe_tx_elec_idle      (pipe0_tx_elec_idle),
    .pipe_rx_data           (pipe0_rx_data),
    .pipe_rx_datak          (pipe0_rx_datak),
    .pipe_rx_valid          (pipe0_rx_valid),
    .pipe_rx_data_valid     (pipe0_rx_data_valid),
    .pipe_rx_start_block    (pipe0_rx_start_block),
    .pipe_rx_sync_header    (pipe0_rx_sync_header),
    .core_clk               (core_clk_root),
    .core_rst_n             (core_rst_sync_n),
    .lane_tx_valid          (lane_tx_valid[3:0]),
    .lane_tx_data           (lane_tx_data[159:0]),
    .lane_tx_k              (lane_tx_k[19:0]),
    .lane_tx_os             (lane_tx_os[19:0]),
    .lane_tx_count          (lane_tx_count[11:0]),
    .lane_tx_skp            (lane_tx_skp[11:0]),
    .lane_rx_valid          (lane_rx_valid[3:0]),
    .lane_rx_data           (lane_rx_data[159:0]),
    .lane_rx_k              (lane_rx_k[19:0]),
    .lane_rx_os             (lane_rx_os[19:0]),
    .lane_rx_count          (lane_rx_count[11:0]),
    .lane_rx_eieos          (lane_rx_eieos[3:0]),
    .lane_rx_frame_end      (lane_rx_frame_end[3:0]),
    .lane_rx_skp            (lane_rx_skp[3:0]),
    .lane_rx_frame_timed    (lane_rx_frame_timed[3:0]),
    .ctl_rate               (ctl_rate[2:0]),
    .ctl_rate_go            (ctl_rate_go),
    .ctl_lane_active        (ctl_lane_active[3:0]),
    .ctl_lane_number        (ctl_lane_number[15:0]),
    .ctl_tx_start           (ctl_tx_start),
    .ctl_tx_drain           (ctl_tx_drain),
    .ctl_rx_frame           (ctl_rx_frame),
    .ctl_rx_rearm           (ctl_rx_rearm),
    .sts_rate               (sts_rate[2:0]),
    .sts_rate_done          (sts_rate_done[0]),
    .sts_pipe_ready         (sts_pipe_ready[0]),
    .sts_rate_settled       (sts_rate_settled[0]),
    .sts_tx_room            (sts_tx_room[0]),
    .sts_tx_idle            (sts_tx_idle[0]),
    .sts_rx_idle            (sts_rx_idle[0]),
    .sts_rx_eios            (sts_rx_eios[3:0]),
    .sts_tx_underrun        (sts_tx_underrun[0]),
    .sts_rx_overflow        (sts_rx_overflow[0]),
    .scan_clk               (quad_scan_clk[0]),
    .scan_mode              (scan_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[7:0]),
    .scan_out               (quad_scan_out[7:0])
  );

  lsp_quad u_quad1 (
    .pipe_max_pclk          (pipe1_max_pclk),
    .pipe_rst_n             (pipe1_rst_n),
    .pipe_pclk              (pipe1_pclk),
    .pipe_rate              (pipe1_rate),
    .pipe_width             (pipe1_width),
    .pipe_pclk_change_ack   (pipe1_pclk_change_ack),
    .pipe_pclk_change_ok    (pipe1_pclk_change_ok),
    .pipe_phy_status        (pipe1_phy_status),
    .pipe_tx_data           (pipe1_tx_data),
    .pipe_tx_datak          (pipe1_tx_datak),
    .pipe_tx_data_valid     (pipe1_tx_data_valid),
    .pipe_tx_start_block    (pipe1_tx_start_block),
    .pipe_tx_sync_header    (pipe1_tx_sync_header),
    .pipe_tx_elec_idle      (pipe1_tx_elec_idle),
    .pipe_rx_data           (pipe1_rx_data),
    .pipe_rx_datak          (pipe1_rx_datak),
    .pipe_rx_valid          (pipe1_rx_valid),
    .pipe_rx_data_valid     (pipe1_rx_data_valid),
    .pipe_rx_start_block    (pipe1_rx_start_block),
    .pipe_rx_sync_header    (pipe1_rx_sync_header),
    .core_clk               (core_clk_root),
    .core_rst_n             (core_rst_sync_n),
    .lane_tx_valid          (lane_tx_valid[7:4]),
    .lane_tx_data           (lane_tx_data[319:160]),
    .lane_tx_k              (lane_tx_k[39:20]),
    .lane_tx_os             (lane_tx_os[39:20]),
    .lane_tx_count          (lane_tx_count[23:12]),
    .lane_tx_skp            (lane_tx_skp[23:12]),
    .lane_rx_valid          (lane_rx_valid[7:4]),
    .lane_rx_data           (lane_rx_data[319:160]),
    .lane_rx_k              (lane_rx_k[39:20]),
    .lane_rx_os             (lane_rx_os[39:20]),
    .lane_rx_count          (lane_rx_count[23:12]),
    .lane_rx_eieos          (lane_rx_eieos[7:4]),
    .lane_rx_frame_end      (lane_rx_frame_end[7:4]),
    .lane_rx_skp            (lane_rx_skp[7:4]),
    .lane_rx_frame_timed    (lane_rx_frame_timed[7:4]),
    .ctl_rate               (ctl_rate[5:3]),
    .ctl_rate_go            (ctl_rate_go),
    .ctl_lane_active        (ctl_lane_active[7:4]),
    .ctl_lane_number        (ctl_lane_number[31:16]),
    .ctl_tx_start           (ctl_tx_start),
    .ctl_tx_drain           (ctl_tx_drain),
    .ctl_rx_frame           (ctl_rx_frame),
    .ctl_rx_rearm           (ctl_rx_rearm),
    .sts_rate               (sts_rate[5:3]),
    .sts_rate_done          (sts_rate_done[1]),
    .sts_pipe_ready         (sts_pipe_ready[1]),
    .sts_rate_settled       (sts_rate_settled[1]),
    .sts_tx_room            (sts_tx_room[1]),
    .sts_tx_idle            (sts_tx_idle[1]),
    .sts_rx_idle            (sts_rx_idle[1]),
    .sts_rx_eios            (sts_rx_eios[7:4]),
    .sts_tx_underrun        (sts_tx_underrun[1]),
    .sts_rx_overflow        (sts_rx_overflow[1]),
    .scan_clk               (quad_scan_clk[1]),
    .scan_mode              (scan_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[15:8]),
    .scan_out               (quad_scan_out[15:8])
  );

  lsp_quad u_quad2 (
    .pipe_max_pclk          (pipe2_max_pclk),
    .pipe_rst_n             (pipe2_rst_n),
    .pipe_pclk              (pipe2_pclk),
    .pipe_rate              (pipe2_rate),
    .pipe_width             (pipe2_width),
    .pipe_pclk_change_ack   (pipe2_pclk_change_ack),
    .pipe_pclk_change_ok    (pipe2_pclk_change_ok),
    .pipe_phy_status        (pipe2_phy_status),
    .pipe_tx_data           (pipe2_tx_data),
    .pipe_tx_datak          (pipe2_tx_datak),
    .pipe_tx_data_valid     (pipe2_tx_data_valid),
    .pipe_tx_start_block    (pipe2_tx_start_block),
    .pipe_tx_sync_header    (pipe2_tx_sync_header),
    .pipe_tx_elec_idle      (pipe2_tx_elec_idle),
    .pipe_rx_data           (pipe2_rx_data),
    .pipe_rx_datak          (pipe2_rx_datak),
    .pipe_rx_valid          (pipe2_rx_valid),
    .pipe_rx_data_valid     (pipe2_rx_data_valid),
    .pipe_rx_start_block    (pipe2_rx_start_block),
    .pipe_rx_sync_header    (pipe2_rx_sync_header),
    .core_clk               (core_clk_root),
    .core_rst_n             (core_rst_sync_n),
    .lane_tx_valid          (lane_tx_valid[11:8]),
    .lane_tx_data           (lane_tx_data[479:320]),
    .lane_tx_k              (lane_tx_k[59:40]),
    .lane_tx_os             (lane_tx_os[59:40]),
    .lane_tx_count          (lane_tx_count[35:24]),
    .lane_tx_skp            (lane_tx_skp[35:24]),
    .lane_rx_valid          (lane_rx_valid[11:8]),
    .lane_rx_data           (lane_rx_data[479:320]),
    .lane_rx_k              (lane_rx_k[59:40]),
    .lane_rx_os             (lane_rx_os[59:40]),
    .lane_rx_count          (lane_rx_count[35:24]),
    .lane_rx_eieos          (lane_rx_eieos[11:8]),
    .lane_rx_frame_end      (lane_rx_frame_end[11:8]),
    .lane_rx_skp            (lane_rx_skp[11:8]),
    .lane_rx_frame_timed    (lane_rx_frame_timed[11:8]),
    .ctl_rate               (ctl_rate[8:6]),
    .ctl_rate_go            (ctl_rate_go),
    .ctl_lane_active        (ctl_lane_active[11:8]),
    .ctl_lane_number        (ctl_lane_number[47:32]),
    .ctl_tx_start           (ctl_tx_start),
    .ctl_tx_drain           (ctl_tx_drain),
    .ctl_rx_frame           (ctl_rx_frame),
    .ctl_rx_rearm           (ctl_rx_rearm),
    .sts_rate               (sts_rate[8:6]),
    .sts_rate_done          (sts_rate_done[2]),
    .sts_pipe_ready         (sts_pipe_ready[2]),
    .sts_rate_settled       (sts_rate_settled[2]),
    .sts_tx_room            (sts_tx_room[2]),
    .sts_tx_idle            (sts_tx_idle[2]),
    .sts_rx_idle            (sts_rx_idle[2]),
    .sts_rx_eios            (sts_rx_eios[11:8]),
    .sts_tx_underrun        (sts_tx_underrun[2]),
    .sts_rx_overflow        (sts_rx_overflow[2]),
    .scan_clk               (quad_scan_clk[2]),
    .scan_mode              (scan_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[23:16]),
    .scan_out               (quad_scan_out[23:16])
  );

  lsp_quad u_quad3 (
    .pipe_max_pclk          (pipe3_max_pclk),
    .pipe_rst_n             (pipe3_rst_n),
    .pipe_pclk              (pipe3_pclk),
    .pipe_rate              (pipe3_rate),
    .pipe_width             (pipe3_width),
    .pipe_pclk_change_ack   (pipe3_pclk_change_ack),
    .pipe_pclk_change_ok    (pipe3_pclk_change_ok),
    .pipe_phy_status        (pipe3_phy_status),
    .pipe_tx_data           (pipe3_tx_data),
    .pipe_tx_datak          (pipe3_tx_datak),
    .pipe_tx_data_valid     (pipe3_tx_data_valid),
    .pipe_tx_start_block    (pipe3_tx_start_block),
    .pipe_tx_sync_header    (pipe3_tx_sync_header),
    .pipe_tx_elec_idle      (pipe3_tx_elec_idle),
    .pipe_rx_data           (pipe3_rx_data),
    .pipe_rx_datak          (pipe3_rx_datak),
    .pipe_rx_valid          (pipe3_rx_valid),
    .pipe_rx_data_valid     (pipe3_rx_data_valid),
    .pipe_rx_start_block    (pipe3_rx_start_block),
    .pipe_rx_sync_header    (pipe3_rx_sync_header),
    .core_clk               (core_clk_root),
    .core_rst_n             (core_rst_sync_n),
    .lane_tx_valid          (lane_tx_valid[15:12]),
    .lane_tx_data           (lane_tx_data[639:480]),
    .lane_tx_k              (lane_tx_k[79:60]),
    .lane_tx_os             (lane_tx_os[79:60]),
    .lane_tx_count          (lane_tx_count[47:36]),
    .lane_tx_skp            (lane_tx_skp[47:36]),
    .lane_rx_valid          (lane_rx_valid[15:12]),
    .lane_rx_data           (lane_rx_data[639:480]),
    .lane_rx_k              (lane_rx_k[79:60]),
    .lane_rx_os             (lane_rx_os[79:60]),
    .lane_rx_count          (lane_rx_count[47:36]),
    .lane_rx_eieos          (lane_rx_eieos[15:12]),
    .lane_rx_frame_end      (lane_rx_frame_end[15:12]),
    .lane_rx_skp            (lane_rx_skp[15:12]),
    .lane_rx_frame_timed    (lane_rx_frame_timed[15:12]),
    .ctl_rate               (ctl_rate[11:9]),
    .ctl_rate_go            (ctl_rate_go),
    .ctl_lane_active        (ctl_lane_active[15:12]),
    .ctl_lane_number        (ctl_lane_number[63:48]),
    .ctl_tx_start           (ctl_tx_start),
    .ctl_tx_drain           (ctl_tx_drain),
    .ctl_rx_frame           (ctl_rx_frame),
    .ctl_rx_rearm           (ctl_rx_rearm),
    .sts_rate               (sts_rate[11:9]),
    .sts_rate_done          (sts_rate_done[3]),
    .sts_pipe_ready         (sts_pipe_ready[3]),
    .sts_rate_settled       (sts_rate_settled[3]),
    .sts_tx_room            (sts_tx_room[3]),
    .sts_tx_idle            (sts_tx_idle[3]),
    .sts_rx_idle            (sts_rx_idle[3]),
    .sts_rx_eios            (sts_rx_eios[15:12]),
    .sts_tx_underrun        (sts_tx_underrun[3]),
    .sts_rx_overflow        (sts_rx_overflow[3]),
    .scan_clk               (quad_scan_clk[3]),
    .scan_mode              (scan_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[31:24]),
    .scan_out               (quad_scan_out[31:24])
  );
  // Chains 0 to 31 are the quads' own. The top's chains are stitched after placement, which drives
  // scan_out[39:32] from the last flop of each.
  assign scan_out = {8'd0, quad_scan_out};

  // TX PATH
  lsp_skid_buffer #(
    .WIDTH (640 + 80 + 80 + 7 + 5)
  ) u_tx_skid (
    .clk        (core_clk_root),
    .rst_n      (core_rst_sync_n),
    .flush      (tx_flush),
    .enable     (tx_enable),
    .in_valid   (ll_tx_valid),
    .in_data    ({ll_tx_skp_ok, ll_tx_bytes, ll_tx_os, ll_tx_k, ll_tx_data}),
    .in_ready   (ll_tx_ready),
    .ready_next (tx_ready_next),
    .out_valid  (tx_beat_valid),
    .out_data   ({tx_beat_skp_ok, tx_beat_bytes, tx_beat_os, tx_beat_k, tx_beat_data}),
    .out_ready  (tx_go),
    .empty      (tx_skid_empty)
  );

  assign tx_beat_pop = tx_beat_valid & tx_go;

  lsp_skp_scheduler u_skp_scheduler (
    .clk          (core_clk_root),
    .rst_n        (core_rst_sync_n),
    .restart      (tx_flush),
    .rate         (ll_ctl_rate_now),
    .skp_interval (skp_interval),
    .width_log2   (width_log2),
    .beat_pop     (tx_beat_pop),
    .beat_bytes   (tx_beat_bytes),
    .beat_skp_ok  (tx_beat_skp_ok),
    .beat_count   (tx_beat_count),
    .beat_skp     (tx_beat_skp)
  );

  lsp_tx_crossbar u_tx_crossbar (
    .clk         (core_clk_root),
    .rst_n       (core_rst_sync_n),
    .flush       (tx_flush),
    .width_log2  (width_log2),
    .reversal    (reversal),
    .lane_active (ctl_lane_active),
    .beat_valid  (tx_beat_pop),
    .beat_data   (tx_beat_data),
    .beat_k      (tx_beat_k),
    .beat_os     (tx_beat_os),
    .beat_count  (tx_beat_count),
    .beat_skp    (tx_beat_skp),
    .lane_valid  (lane_tx_valid),
    .lane_data   (lane_tx_data),
    .lane_k      (lane_tx_k),
    .lane_os     (lane_tx_os),
    .lane_count  (lane_tx_count),
    .lane_skp    (lane_tx_skp),
    .empty       (tx_crossbar_empty)
  );

  // RX PATH
  lsp_deskew u_deskew (
    .clk         (core_clk_root),
    .rst_n       (core_rst_sync_n),
    .test_enable (scan_en),
    .run         (rx_run),
    .hold        (rx_hold),
    .inputs_ended (rx_inputs_ended),
    .rate        (rx_rate),
    .lane_active (ctl_lane_active),
    .lane_valid  (lane_rx_valid),
    .lane_data   (lane_rx_data),
    .lane_k      (lane_rx_k),
    .lane_os     (lane_rx_os),
    .lane_count  (lane_rx_count),
    .lane_eieos  (lane_rx_eieos),
    .lane_frame_end (lane_rx_frame_end),
    .lane_frame_timed (lane_rx_frame_timed),
    .lane_skp    (lane_rx_skp),
    .accept      (rx_accept),
    .rx_ready    (ll_rx_ready),
    .pop         (rx_pop),
    .head_words  (rx_head_words),
    .released    (rx_released),
    .frame       (ctl_rx_frame),
    .empty       (rx_deskew_empty),
    .starved     (rx_deskew_starved),
    .stall_left  (ll_rx_stall_left),
    .drop_error  (rx_drop_error)
  );

  lsp_rx_crossbar u_rx_crossbar (
    .clk         (core_clk_root),
    .rst_n       (core_rst_sync_n),
    .clear       (!rx_run),
    .width_log2  (width_log2),
    .reversal    (reversal),
    .pop         (rx_pop),
    .head_words  (rx_head_words),
    .accept      (rx_accept),
    .ll_rx_ready (ll_rx_ready),
    .ll_rx_valid (ll_rx_valid),
    .ll_rx_data  (ll_rx_data),
    .ll_rx_k     (ll_rx_k),
    .ll_rx_os    (ll_rx_os),
    .ll_rx_bytes (ll_rx_bytes),
    .empty       (rx_crossbar_empty),
    .align_error (rx_align_error)
  );

  // SEQUENCER
  lsp_rate_sequencer u_rate_sequencer (
    .clk             (core_clk_root),
    .rst_n           (core_rst_sync_n),
    .ll_ctl_valid    (ll_ctl_valid),
    .ll_ctl_rate     (ll_ctl_rate),
    .ll_ctl_ready    (ll_ctl_ready),
    .ll_ctl_done     (ll_ctl_done),
    .ll_ctl_link_up  (ll_ctl_link_up),
    .ll_ctl_rate_now (ll_ctl_rate_now),
    .link_width_log2 (link_width_log2),
    .link_reversal   (link_reversal),
    .control_restart (control_restart),
    .sts_rate        (sts_rate),
    .sts_rate_done   (sts_rate_done),
    .sts_pipe_ready  (sts_pipe_ready),
    .sts_rate_settled (sts_rate_settled),
    .sts_tx_room     (sts_tx_room),
    .sts_tx_idle     (sts_tx_idle),
    .sts_rx_idle     (sts_rx_idle),
    .sts_rx_eios     (sts_rx_eios),
    .sts_tx_underrun (sts_tx_underrun),
    .sts_rx_overflow (sts_rx_overflow),
    .tx_path_empty   (tx_skid_empty & tx_crossbar_empty),
    .tx_word_sent    (tx_beat_pop && (tx_beat_count != 3'd0)),
    .tx_ready_next   (tx_ready_next),
    .rx_released     (rx_released),
    .rx_path_empty   (rx_deskew_empty & rx_crossbar_empty),
    .rx_path_starved (rx_deskew_starved & rx_crossbar_empty),
    .ctl_rate        (ctl_rate),
    .ctl_rate_go     (ctl_rate_go),
    .ctl_lane_active (ctl_lane_active),
    .ctl_lane_number (ctl_lane_number),
    .ctl_tx_start    (ctl_tx_start),
    .ctl_tx_drain    (ctl_tx_drain),
    .width_log2      (width_log2),
    .reversal        (reversal),
    .tx_enable       (tx_enable),
    .tx_flush        (tx_flush),
    .tx_go           (tx_go),
    .rx_run          (rx_run),
    .rx_hold         (rx_hold),
    .rx_rate         (rx_rate),
    .ctl_rx_rearm    (ctl_rx_rearm),
    .rx_inputs_ended (rx_inputs_ended),
    .busy            (busy),
    .quad_pipe_ready (quad_pipe_ready),
    .error_tx_underrun (error_tx_underrun),
    .error_rx_overflow (error_rx_overflow),
    .error_quad_reset (error_quad_reset)
  );

  // REGISTERS
  lsp_ahb_regs u_ahb_regs (
    .clk               (core_clk_root),
    .rst_n             (core_rst_sync_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hready        (ahb_hready),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .link_width_log2   (link_width_log2),
    .link_reversal     (link_reversal),
    .skp_interval      (skp_interval),
    .control_restart   (control_restart),
    .status_rate       (ll_ctl_rate_now),
    .status_busy       (busy),
    .status_link_up    (ll_ctl_link_up),
    .status_pipe_ready (quad_pipe_ready),
    .error_set         ({error_quad_reset, error_rx_overflow, error_tx_underrun, rx_align_error, rx_drop_error}),
    .stall_left        (ll_rx_stall_left)
  );

  // FEED-THROUGH
  lsp_feedthrough u_feedthrough (
    .clk         (fabric_clk_root),
    .rst_n       (fabric_rst_sync_n),
    .north_valid (fab_n_valid),
    .north_data  (fab_n_data),
    .north_last  (fab_n_last),
    .north_id    (fab_n_id),
    .north_resp  (fab_n_resp),
    .south_valid (fab_s_valid),
    .south_data  (fab_s_data),
    .south_last  (fab_s_last),
    .south_id    (fab_s_id),
    .south_resp  (fab_s_resp)
  );

endmodule
