// One PHY quad: four lanes of TX and RX gearboxes, clock generator and rate control.
module lsp_quad
  import lsp_pkg::*;
(
  // PIPE
  input  logic                      pipe_max_pclk,
  input  logic                      pipe_rst_n,
  output logic                      pipe_pclk,
  output logic [2:0]                pipe_rate,
  output logic [1:0]                pipe_width,
  output logic                      pipe_pclk_change_ack,
  input  logic [LANES-1:0]          pipe_pclk_change_ok,
  input  logic [LANES-1:0]          pipe_phy_status,
  output logic [LANES*64-1:0]       pipe_tx_data,
  output logic [LANES*8-1:0]        pipe_tx_datak,
  output logic [LANES-1:0]          pipe_tx_data_valid,
  output logic [LANES-1:0]          pipe_tx_start_block,
  output logic [LANES*2-1:0]        pipe_tx_sync_header,
  output logic [LANES-1:0]          pipe_tx_elec_idle,
  input  logic [LANES*64-1:0]       pipe_rx_data,
  input  logic [LANES*8-1:0]        pipe_rx_datak,
  input  logic [LANES-1:0]          pipe_rx_valid,
  input  logic [LANES-1:0]          pipe_rx_data_valid,
  input  logic [LANES-1:0]          pipe_rx_start_block,
  input  logic [LANES*2-1:0]        pipe_rx_sync_header,

  // QUAD BOUNDARY
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic [LANES-1:0]          lane_tx_valid,
  input  logic [LANES*40-1:0]       lane_tx_data,
  input  logic [LANES*5-1:0]        lane_tx_k,
  input  logic [LANES*5-1:0]        lane_tx_os,
  input  logic [LANES*3-1:0]        lane_tx_count,
  input  logic [LANES*3-1:0]        lane_tx_skp,
  output logic [LANES-1:0]          lane_rx_valid,
  output logic [LANES*40-1:0]       lane_rx_data,
  output logic [LANES*5-1:0]        lane_rx_k,
  output logic [LANES*5-1:0]        lane_rx_os,
  output logic [LANES*3-1:0]        lane_rx_count,
  output logic [LANES-1:0]          lane_rx_eieos,
  output logic [LANES-1:0]          lane_rx_frame_end,
  output logic [LANES-1:0]          lane_rx_skp,
  output logic [LANES-1:0]          lane_rx_frame_timed,
  input  logic [2:0]                ctl_rate,
  input  logic                      ctl_rate_go,
  input  logic [LANES-1:0]          ctl_lane_active,
  input  logic [LANES*4-1:0]        ctl_lane_number,
  input  logic                      ctl_tx_start,
  input  logic                      ctl_tx_drain,
  input  logic                      ctl_rx_frame,
  input  logic                      ctl_rx_rearm,
  output logic [2:0]                sts_rate,
  output logic                      sts_rate_done,
  output logic                      sts_pipe_ready,
  output logic                      sts_rate_settled,
  output logic                      sts_tx_room,
  output logic                      sts_tx_idle,
  output logic                      sts_rx_idle,
  output logic [LANES-1:0]          sts_rx_eios,
  output logic                      sts_tx_underrun,
  output logic                      sts_rx_overflow,

  // SCAN
  input  logic                      scan_clk,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [QUAD_CHAINS-1:0]    scan_in,
  output logic [QUAD_CHAINS-1:0]    scan_out
);

  // CORE CLOCK AND RESET
  logic core_root;
  logic core_root_rst_n;

  lsp_clock_mux u_test_mux_core (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_root)
  );

  lsp_reset_sync u_core_reset_sync (
    .clk    (core_root),
    .arst_n (core_rst_n),
    .rst_n  (core_root_rst_n)
  );

  // CLOCK GENERATOR AND PCLK RESET
  logic max_pclk;
  logic clkgen_rst_n;
  logic pclk;
  logic clock_selected;
  logic select_fast;
  logic pclk_arst_n;
  logic pclk_rst_n;

  lsp_quad_clkgen u_clkgen (
    .pipe_max_pclk  (pipe_max_pclk),
    .pipe_rst_n     (pipe_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .select_fast    (select_fast),
    .max_pclk       (max_pclk),
    .clkgen_rst_n   (clkgen_rst_n),
    .pclk           (pclk),
    .clock_selected (clock_selected)
  );

  // the pclk reset is held until the mux has a clock selected
  assign pclk_arst_n = pipe_rst_n && clock_selected;

  lsp_reset_sync u_pclk_reset_sync (
    .clk    (pclk),
    .arst_n (pclk_arst_n),
    .rst_n  (pclk_rst_n)
  );

  lsp_clock_buffer u_pclk_forward (
    .clk_in  (pclk),
    .clk_out (pipe_pclk)
  );

  // RATE CONTROL
  logic [2:0] pclk_rate;
  logic [2:0] core_rate;
  logic       rate_settled;
  logic       core_change_start;
  logic       pclk_change_end;

  lsp_quad_rate u_rate (
    .max_pclk             (max_pclk),
    .clkgen_rst_n         (clkgen_rst_n),
    .pclk                 (pclk),
    .pclk_rst_n           (pclk_rst_n),
    .core_clk             (core_root),
    .ctl_rate             (ctl_rate),
    .ctl_rate_go          (ctl_rate_go),
    .pipe_pclk_change_ok  (pipe_pclk_change_ok),
    .pipe_phy_status      (pipe_phy_status),
    .pipe_rate            (pipe_rate),
    .pipe_width           (pipe_width),
    .pipe_pclk_change_ack (pipe_pclk_change_ack),
    .select_fast          (select_fast),
    .pclk_rate            (pclk_rate),
    .core_rate            (core_rate),
    .core_rate_done       (sts_rate_done),
    .core_rate_settled    (rate_settled),
    .core_change_start    (core_change_start),
    .pclk_change_end      (pclk_change_end)
  );

  assign sts_rate = core_rate;

  // RATE HOLD CHECK
  // ctl_rate and ctl_rate_go cross separately, so the rate must stand still for two core cycles before go rises
  // and for as long as go is high. The check holds only out of reset, because the top's registers may hold
  // anything before it, and not at time zero, where a run that starts every register at random can see a clock
  // edge and a released reset synchronizer before any reset has been applied.
  assert property (@(posedge core_root) disable iff (!core_root_rst_n || $time == 0)
                   $rose(ctl_rate_go) |-> $past($stable(ctl_rate)))
    else $error("ctl_rate moved less than two core cycles before ctl_rate_go rose");

  assert property (@(posedge core_root) disable iff (!core_root_rst_n || $time == 0)
                   ctl_rate_go |-> $stable(ctl_rate))
    else $error("ctl_rate moved while ctl_rate_go was high");

  // CORE CONTROL REGISTERS
  logic [LANES-1:0]   lane_active_q;
  logic [LANES*4-1:0] lane_number_q;
  logic               tx_start_q;
  logic               rx_frame_q;
  logic               rx_rearm_q;
  logic               core_rx_epoch;
  logic               core_rx_epoch_seen;

  always_ff @(posedge core_root) begin
    if (!core_root_rst_n) begin
      lane_active_q <= '0;
      lane_number_q <= '0;
      tx_start_q <= 1'b0;
      rx_frame_q <= 1'b0;
      rx_rearm_q <= 1'b0;
      core_rx_epoch_seen <= 1'b0;
    end else begin
      lane_active_q <= ctl_lane_active;
      lane_number_q <= ctl_lane_number;
      tx_start_q <= ctl_tx_start;
      rx_frame_q <= ctl_rx_frame;
      rx_rearm_q <= ctl_rx_rearm;
      core_rx_epoch_seen <= core_rx_epoch;
    end
  end

  // The top toggles the re-arm when RX runs again after a reset or a change
  // that keeps the rate, and each change of this quad's rate control adds a
  // re-arm of its own. Each side keeps the count of re-arms modulo 2, and the
  // FIFO entries carry the pclk side's. The core side counts a change from
  // its start and the pclk side from its end, so entries written in between
  // carry the old count and lose their marks.
  logic core_rx_rearm;

  assign core_rx_epoch = rx_rearm_q ^ core_change_start;
  assign core_rx_rearm = core_rx_epoch ^ core_rx_epoch_seen;

  // PCLK CONTROL
  logic [LANES-1:0] pclk_lane_active;
  logic             pclk_rx_frame;
  logic             pclk_tx_start;
  logic [LANES-1:0] fifo_ready;
  logic             release_ok_q;

  lsp_sync #(.WIDTH(LANES)) u_lane_active_sync (
    .clk (pclk),
    .d   (lane_active_q),
    .q   (pclk_lane_active)
  );

  lsp_sync u_rx_frame_sync (
    .clk (pclk),
    .d   (rx_frame_q),
    .q   (pclk_rx_frame)
  );

  // A toggle crosses whole into any pclk. It is taken straight from the top,
  // like the TX start that moves with it, so the aligners are re-armed before
  // the PHY sees TX restart, and still after rx_rearm_q here has moved.
  logic pclk_rx_rearm_level;
  logic pclk_rx_epoch;
  logic pclk_rx_epoch_seen;
  logic pclk_rx_rearm;
  logic pclk_change_end_seen;
  logic pclk_stream_start;

  lsp_sync u_rx_rearm_sync (
    .clk (pclk),
    .d   (ctl_rx_rearm),
    .q   (pclk_rx_rearm_level)
  );

  assign pclk_rx_epoch = pclk_rx_rearm_level ^ pclk_change_end;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      pclk_rx_epoch_seen <= 1'b0;
      pclk_change_end_seen <= 1'b0;
    end else begin
      pclk_rx_epoch_seen <= pclk_rx_epoch;
      pclk_change_end_seen <= pclk_change_end;
    end
  end

  assign pclk_rx_rearm = pclk_rx_epoch ^ pclk_rx_epoch_seen;
  assign pclk_stream_start = pclk_change_end ^ pclk_change_end_seen;

  lsp_sync u_tx_start_sync (
    .clk (pclk),
    .d   (ctl_tx_start),
    .q   (pclk_tx_start)
  );

  // every active lane starts on the same pclk edge
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      release_ok_q <= 1'b0;
    end else begin
      release_ok_q <= pclk_tx_start && (&(fifo_ready | ~pclk_lane_active));
    end
  end

  // LANES
  logic [LANES-1:0] tx_room;
  logic [LANES-1:0] tx_idle;
  logic [LANES-1:0] tx_underrun;
  logic [LANES-1:0] rx_eios_seen;
  logic [LANES-1:0] rx_idle;
  logic [LANES-1:0] rx_overflow;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lsp_tx_lane u_tx_lane (
      .core_clk            (core_root),
      .core_rst_n          (core_root_rst_n),
      .core_rate           (core_rate),
      .lane_number         (lane_number_q[4 * lane +: 4]),
      .word_valid          (lane_tx_valid[lane]),
      .word_data           (lane_tx_data[40 * lane +: 40]),
      .word_k              (lane_tx_k[5 * lane +: 5]),
      .word_os             (lane_tx_os[5 * lane +: 5]),
      .word_count          (lane_tx_count[3 * lane +: 3]),
      .word_skp            (lane_tx_skp[3 * lane +: 3]),
      .tx_start            (ctl_tx_start),
      .tx_drain            (ctl_tx_drain),
      .room                (tx_room[lane]),
      .tx_idle             (tx_idle[lane]),
      .underrun            (tx_underrun[lane]),
      .pclk                (pclk),
      .pclk_rst_n          (pclk_rst_n),
      .pclk_rate           (pclk_rate),
      .pclk_lane_active    (pclk_lane_active[lane]),
      .release_ok          (release_ok_q),
      .fifo_ready          (fifo_ready[lane]),
      .pipe_tx_data        (pipe_tx_data[64 * lane +: 64]),
      .pipe_tx_datak       (pipe_tx_datak[8 * lane +: 8]),
      .pipe_tx_data_valid  (pipe_tx_data_valid[lane]),
      .pipe_tx_start_block (pipe_tx_start_block[lane]),
      .pipe_tx_sync_header (pipe_tx_sync_header[2 * lane +: 2]),
      .pipe_tx_elec_idle   (pipe_tx_elec_idle[lane])
    );

    lsp_rx_lane u_rx_lane (
      .pclk                (pclk),
      .pclk_rst_n          (pclk_rst_n),
      .pclk_rate           (pclk_rate),
      .pclk_lane_active    (pclk_lane_active[lane]),
      .pclk_frame          (pclk_rx_frame),
      .pclk_rearm          (pclk_rx_rearm),
      .pclk_stream_start   (pclk_stream_start),
      .pclk_epoch          (pclk_rx_epoch),
      .pipe_rx_data        (pipe_rx_data[64 * lane +: 64]),
      .pipe_rx_datak       (pipe_rx_datak[8 * lane +: 8]),
      .pipe_rx_valid       (pipe_rx_valid[lane]),
      .pipe_rx_data_valid  (pipe_rx_data_valid[lane]),
      .pipe_rx_start_block (pipe_rx_start_block[lane]),
      .pipe_rx_sync_header (pipe_rx_sync_header[2 * lane +: 2]),
      .core_clk            (core_root),
      .core_rst_n          (core_root_rst_n),
      .core_rate           (core_rate),
      .lane_number         (lane_number_q[4 * lane +: 4]),
      .core_frame          (rx_frame_q),
      .core_epoch          (core_rx_epoch),
      .core_rearm          (core_rx_rearm),
      .word_valid          (lane_rx_valid[lane]),
      .word_data           (lane_rx_data[40 * lane +: 40]),
      .word_k              (lane_rx_k[5 * lane +: 5]),
      .word_os             (lane_rx_os[5 * lane +: 5]),
      .word_count          (lane_rx_count[3 * lane +: 3]),
      .word_frame          (lane_rx_eieos[lane]),
      .word_frame_end      (lane_rx_frame_end[lane]),
      .word_skp            (lane_rx_skp[lane]),
      .word_frame_timed    (lane_rx_frame_timed[lane]),
      .eios_seen           (rx_eios_seen[lane]),
      .idle                (rx_idle[lane]),
      .overflow            (rx_overflow[lane])
    );
  end

  // CORE STATUS
  logic             tx_room_q;
  logic             tx_idle_q;
  logic             rx_idle_q;
  logic [LANES-1:0] rx_eios_q;
  logic             tx_underrun_q;
  logic             rx_overflow_q;

  // Room counts only once the start and the new lane set have reached these registers. Without that, the
  // edge that starts TX with new active lanes still sees them inactive and grants room to FIFOs in reset.
  always_ff @(posedge core_root) begin
    if (!core_root_rst_n) begin
      tx_room_q <= 1'b0;
      tx_idle_q <= 1'b1;
      rx_idle_q <= 1'b1;
      rx_eios_q <= '0;
      tx_underrun_q <= 1'b0;
      rx_overflow_q <= 1'b0;
    end else begin
      tx_room_q <= tx_start_q && (&(tx_room | ~lane_active_q));
      tx_idle_q <= &(tx_idle | ~lane_active_q);
      rx_idle_q <= &(rx_idle | ~lane_active_q);
      rx_eios_q <= rx_eios_seen;
      tx_underrun_q <= |tx_underrun;
      rx_overflow_q <= |rx_overflow;
    end
  end

  // A quad that is changing back to its rate after a withdrawn go reports
  // itself unsettled, so the start after a core reset waits for it.
  logic pclk_ready;

  lsp_sync u_pipe_ready_sync (
    .clk (core_root),
    .d   (pclk_rst_n),
    .q   (pclk_ready)
  );

  always_ff @(posedge core_root) begin
    if (!core_root_rst_n) begin
      sts_pipe_ready <= 1'b0;
      sts_rate_settled <= 1'b0;
    end else begin
      sts_pipe_ready <= pclk_ready;
      sts_rate_settled <= rate_settled;
    end
  end

  assign sts_tx_room = tx_room_q;
  assign sts_tx_idle = tx_idle_q;
  assign sts_rx_idle = rx_idle_q;
  assign sts_rx_eios = rx_eios_q;
  assign sts_tx_underrun = tx_underrun_q;
  assign sts_rx_overflow = rx_overflow_q;

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
