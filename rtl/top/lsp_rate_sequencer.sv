// Rate-change sequencer: start after reset, rate changes, TX restarts and quad resets.
module lsp_rate_sequencer
  import lsp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ll_ctl_valid,
  input  logic [2:0]              ll_ctl_rate,
  output logic                    ll_ctl_ready,
  output logic                    ll_ctl_done,
  output logic                    ll_ctl_link_up,
  output logic [2:0]              ll_ctl_rate_now,
  input  logic [2:0]              link_width_log2,
  input  logic                    link_reversal,
  input  logic                    control_restart,
  input  logic [QUADS*3-1:0]      sts_rate,
  input  logic [QUADS-1:0]        sts_rate_done,
  input  logic [QUADS-1:0]        sts_pipe_ready,
  input  logic [QUADS-1:0]        sts_rate_settled,
  input  logic [QUADS-1:0]        sts_tx_room,
  input  logic [QUADS-1:0]        sts_tx_idle,
  input  logic [QUADS-1:0]        sts_rx_idle,
  input  logic [LINK_LANES-1:0]   sts_rx_eios,
  input  logic [QUADS-1:0]        sts_tx_underrun,
  input  logic [QUADS-1:0]        sts_rx_overflow,
  input  logic                    tx_path_empty,
  input  logic                    tx_word_sent,
  input  logic                    tx_ready_next,
  input  logic                    rx_released,
  input  logic                    rx_path_empty,
  input  logic                    rx_path_starved,  // nothing beyond the deskew, and an active lane in it empty
  output logic [QUADS*3-1:0]      ctl_rate,       // one copy for each quad, held beside it
  output logic                    ctl_rate_go,
  output logic [LINK_LANES-1:0]   ctl_lane_active,
  output logic [LINK_LANES*4-1:0] ctl_lane_number,
  output logic                    ctl_tx_start,
  output logic                    ctl_tx_drain,
  output logic [2:0]              width_log2,
  output logic                    reversal,
  output logic                    tx_enable,
  output logic                    tx_flush,
  output logic                    tx_go,
  output logic                    rx_run,
  output logic                    rx_hold,          // RX runs in a change, its words wait for step 5
  output logic [2:0]              rx_rate,          // rate of the RX search
  output logic                    ctl_rx_rearm,     // toggles when RX runs again after a reset
  output logic                    rx_inputs_ended,
  output logic                    busy,
  output logic [QUADS-1:0]        quad_pipe_ready,
  output logic                    error_tx_underrun,
  output logic                    error_rx_overflow,
  output logic                    error_quad_reset
);

  typedef enum logic [3:0] {
    BOOT,
    START,
    RUN,
    RESTART,
    DRAIN_TX,
    DRAIN_RX,
    RATE_SET,
    RATE_WAIT,
    RATE_END,
    DOWN
  } state_t;

  localparam logic [12:0] BOOT_CYCLES = 13'd31;
  localparam logic [12:0] SETTLE_CYCLES = 13'd8;
  localparam logic [12:0] RATE_LEAD_CYCLES = 13'd2;   // ctl_rate settles at least this long before ctl_rate_go
  localparam logic [12:0] RX_SEARCH_CYCLES = 13'd12;  // from ctl_rate_go to RX running, as derived in the specification
  localparam logic [12:0] RX_DRAIN_TIMEOUT = 13'd4095;
  localparam logic [2:0]  RX_QUIET_CYCLES = 3'd3;
  localparam logic [2:0]  RELEASE_WORDS = 3'd4;

  state_t                state;
  logic [12:0]           wait_count;
  logic [2:0]            quiet_count;
  logic                  pending_done;
  logic                  link_was_up;
  logic [2:0]            rate_request;
  logic [2:0]            next_width_log2;
  logic                  next_reversal;
  logic                  pipe_ready;
  logic                  quads_ready;
  logic                  rates_agree;
  logic [QUADS-1:0]      settled;
  logic [QUADS*3-1:0]    rate_status;
  logic [QUADS-1:0]      rate_done;
  logic [QUADS-1:0]      pipe_ready_now;
  logic [QUADS-1:0]      pipe_ready_before;
  logic [QUADS-1:0]      tx_idle;
  logic [QUADS-1:0]      rx_idle;
  logic [LINK_LANES-1:0] rx_eios;
  logic                  underrun;
  logic [QUADS-1:0]      overflow;
  logic [QUADS-1:0]      quad_active;
  logic                  tx_run;         // TX takes beats, until a request is taken
  logic                  take;
  logic                  request;        // taken, not yet acted on
  logic                  request_start;
  logic                  restart;
  logic                  quad_reset;
  logic                  all_tx_idle;
  logic                  rx_eios_all;
  logic                  rx_drained;
  logic                  restart_done;
  logic [2:0]            tx_words;       // words sent to the quads since TX started, up to RELEASE_WORDS
  logic                  tx_primed;
  logic [2:0]            requested_width;
  logic [2:0]            request_rate;
  logic [LINK_LANES-1:0] active_next;
  logic [LINK_LANES*4-1:0] number_next;

  // QUAD STATUS
  // The quads sit across the whole outline, so their levels are registered before any decision. The overflow
  // pulses are registered once more, near their quads, before they are gathered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_status <= '0;
      rate_done <= '0;
      pipe_ready_now <= '0;
      pipe_ready_before <= '0;
      settled <= '0;
      tx_idle <= '0;
      rx_idle <= '0;
      rx_eios <= '0;
      underrun <= 1'b0;
      overflow <= '0;
      error_rx_overflow <= 1'b0;
    end else begin
      rate_status <= sts_rate;
      rate_done <= sts_rate_done;
      pipe_ready_now <= sts_pipe_ready;
      pipe_ready_before <= pipe_ready_now;
      settled <= sts_rate_settled;
      tx_idle <= sts_tx_idle;
      rx_idle <= sts_rx_idle;
      rx_eios <= sts_rx_eios;
      underrun <= |sts_tx_underrun;
      overflow <= sts_rx_overflow;
      error_rx_overflow <= |overflow;
    end
  end

  assign quad_reset = |(pipe_ready_before & ~pipe_ready_now);
  assign pipe_ready = &pipe_ready_now;
  assign quads_ready = pipe_ready & (&settled);
  assign quad_pipe_ready = pipe_ready_now;
  assign all_tx_idle = &tx_idle;
  assign rx_eios_all = &(rx_eios | ~ctl_lane_active);
  // With every EIOS in and the quads idle, no word can reach an empty deskew lane any more, and the words
  // still held on the other lanes can never leave in order.
  assign rx_drained = rx_eios_all & (&rx_idle) & (rx_path_empty | rx_path_starved);
  assign restart_done = (wait_count >= SETTLE_CYCLES) && all_tx_idle && tx_path_empty;
  assign error_tx_underrun = underrun;
  assign error_quad_reset = quad_reset && (state != BOOT);

  // LINK CONFIGURATION
  assign requested_width = (link_width_log2 > 3'd4) ? 3'd4 : link_width_log2;
  assign request_rate = (ll_ctl_rate > RATE_GEN6) ? RATE_GEN6 : ll_ctl_rate;

  always_comb begin
    for (int p = 0; p < LINK_LANES; p++) begin
      if (next_reversal) begin
        active_next[p] = p >= (LINK_LANES - (1 << next_width_log2));
        number_next[4 * p +: 4] = active_next[p] ? 4'(LINK_LANES - 1 - p) : 4'd0;
      end else begin
        active_next[p] = p < (1 << next_width_log2);
        number_next[4 * p +: 4] = active_next[p] ? 4'(p) : 4'd0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < QUADS; k++) begin
      quad_active[k] = |ctl_lane_active[LANES * k +: LANES];
    end
  end

  always_comb begin
    rates_agree = 1'b1;
    for (int k = 1; k < QUADS; k++) begin
      if (rate_status[3 * k +: 3] != rate_status[2:0]) begin
        rates_agree = 1'b0;
      end
    end
  end

  // REQUEST HANDSHAKE
  // The request is registered before the sequence acts on it, so that ll_ctl_valid reaches only this flag and
  // ll_ctl_ready. Rate and link configuration load while ready is high, which holds the values of the taking edge.
  // Underrun and software restarts wait one cycle too, so a request taken at the same edge still wins.
  assign take = ll_ctl_valid & ll_ctl_ready;
  assign request_start = request & !quad_reset &
                         ((state == START) | (state == RUN) | (state == RESTART) | (state == DOWN));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      restart <= 1'b0;
    end else begin
      request <= take | (request & !request_start);
      restart <= underrun | control_restart;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BOOT;
      wait_count <= 13'd0;
      quiet_count <= 3'd0;
      pending_done <= 1'b0;
      link_was_up <= 1'b0;
      rate_request <= RATE_GEN1;
      next_width_log2 <= 3'd4;
      next_reversal <= 1'b0;
      width_log2 <= 3'd4;
      reversal <= 1'b0;
      ctl_lane_active <= '0;
      ctl_lane_number <= '0;
      ctl_rate <= {QUADS{RATE_GEN1}};
      ctl_rate_go <= 1'b0;
      ctl_tx_start <= 1'b0;
      ctl_tx_drain <= 1'b0;
      tx_run <= 1'b0;
      rx_run <= 1'b0;
      rx_hold <= 1'b0;
      rx_rate <= RATE_GEN1;
      ctl_rx_rearm <= 1'b0;
      rx_inputs_ended <= 1'b0;
      ll_ctl_done <= 1'b0;
      ll_ctl_link_up <= 1'b0;
      ll_ctl_rate_now <= RATE_GEN1;
    end else begin
      ll_ctl_done <= 1'b0;
      rx_inputs_ended <= (state == DRAIN_RX) && rx_eios_all && (&rx_idle);
      wait_count <= wait_count + 13'd1;
      if (ll_ctl_ready) begin
        rate_request <= request_rate;
        next_width_log2 <= requested_width;
        next_reversal <= link_reversal;
      end

      if (quad_reset && (state != BOOT)) begin
        state <= DOWN;
        pending_done <= 1'b0;
        ctl_rate_go <= 1'b0;
        ctl_tx_start <= 1'b0;
        ctl_tx_drain <= 1'b0;
        tx_run <= 1'b0;
        rx_run <= 1'b0;
        rx_hold <= 1'b0;
        ll_ctl_link_up <= 1'b0;
      end else begin
        case (state)
          // Start after reset: the rate is read back from the quads, which keep it over a core reset. A reset
          // during a change can leave quads at both rates, since each quad ends its handshake in its own time
          // and keeps the new rate only if it ended before its go fell. They are then brought to quad 0's rate
          // by a change before the start.
          BOOT: begin
            next_width_log2 <= requested_width;
            next_reversal <= link_reversal;
            if ((wait_count >= BOOT_CYCLES) && quads_ready && !rates_agree) begin
              state <= RATE_SET;
              wait_count <= 13'd0;
              ctl_rate <= {QUADS{rate_status[2:0]}};
              ll_ctl_rate_now <= rate_status[2:0];
              rx_rate <= rate_status[2:0];
              rx_hold <= 1'b1;
            end else if ((wait_count >= BOOT_CYCLES) && quads_ready) begin
              state <= START;
              pending_done <= 1'b1;
              width_log2 <= next_width_log2;
              reversal <= next_reversal;
              ctl_lane_active <= active_next;
              ctl_lane_number <= number_next;
              ctl_rate <= {QUADS{rate_status[2:0]}};
              ll_ctl_rate_now <= rate_status[2:0];
              rx_rate <= rate_status[2:0];
              ctl_tx_start <= 1'b1;
              tx_run <= 1'b1;
              rx_run <= 1'b1;
              ctl_rx_rearm <= !ctl_rx_rearm;
            end
          end

          // A request here leaves a start whose EIEOS may never come, and the link counts as down for it.
          START: begin
            if (request) begin
              state <= DRAIN_TX;
              wait_count <= 13'd0;
              link_was_up <= 1'b0;
              ctl_tx_drain <= 1'b1;
              tx_run <= 1'b0;
            end else if (underrun) begin
              state <= RESTART;
              wait_count <= 13'd0;
              ctl_tx_start <= 1'b0;
              tx_run <= 1'b0;
            end else if (rx_released && !ll_ctl_ready) begin
              state <= RUN;
              pending_done <= 1'b0;
              ll_ctl_done <= pending_done;
              ll_ctl_link_up <= 1'b1;
            end
          end

          RUN: begin
            if (request) begin
              state <= DRAIN_TX;
              wait_count <= 13'd0;
              link_was_up <= 1'b1;
              ctl_tx_drain <= 1'b1;
              tx_run <= 1'b0;
              ll_ctl_link_up <= 1'b0;
            end else if (restart) begin
              state <= RESTART;
              wait_count <= 13'd0;
              ctl_tx_start <= 1'b0;
              tx_run <= 1'b0;
              ll_ctl_link_up <= 1'b0;
            end
          end

          // TX restart: stop taking beats, empty every FIFO, then release them together again.
          RESTART: begin
            if (request) begin
              state <= DRAIN_TX;
              wait_count <= 13'd0;
              link_was_up <= rx_released;
              ctl_tx_drain <= 1'b1;
            end else if (restart_done && !ll_ctl_ready) begin
              state <= START;
              ctl_tx_start <= 1'b1;
              tx_run <= 1'b1;
            end
          end

          DOWN: begin
            if (request) begin
              state <= DRAIN_TX;
              wait_count <= 13'd0;
              link_was_up <= 1'b0;
            end
          end

          // Step 2: every beat taken so far leaves, then the lanes go to electrical idle.
          DRAIN_TX: begin
            if (!tx_path_empty) begin
              wait_count <= 13'd0;
            end else if ((wait_count >= SETTLE_CYCLES) && all_tx_idle) begin
              state <= DRAIN_RX;
              wait_count <= 13'd0;
              quiet_count <= 3'd0;
              ctl_tx_start <= 1'b0;
              ctl_tx_drain <= 1'b0;
            end
          end

          // Step 3: wait for EIOS on every active lane and for every word before it that can still leave. The
          // time-out is for a missing EIOS alone, since the stall allowance runs out once every EIOS is in.
          // Whatever is still in the RX path when the drain ends is discarded.
          DRAIN_RX: begin
            if (rx_drained) begin
              quiet_count <= quiet_count + 3'd1;
            end else begin
              quiet_count <= 3'd0;
            end
            if (!link_was_up || (!rx_eios_all && (wait_count >= RX_DRAIN_TIMEOUT)) ||
                (rx_drained && (quiet_count >= RX_QUIET_CYCLES))) begin
              state <= RATE_SET;
              wait_count <= 13'd0;
              rx_run <= 1'b0;
              rx_hold <= 1'b1;
              rx_rate <= rate_request;
              ctl_rate <= {QUADS{rate_request}};
            end
          end

          // Step 4: all four quads change rate, with the link configuration sampled at the request. The quads take
          // the rate and the go through separate synchronizers, so the rate is loaded first and held until every
          // quad is done. Each quad re-arms its own lanes for the change, so RX runs again during it, once every
          // quad has dropped the marks made before it and before any set at the new rate can arrive.
          RATE_SET: begin
            if (quads_ready && (wait_count >= RATE_LEAD_CYCLES)) begin
              state <= RATE_WAIT;
              wait_count <= 13'd0;
              width_log2 <= next_width_log2;
              reversal <= next_reversal;
              ctl_lane_active <= active_next;
              ctl_lane_number <= number_next;
              ctl_rate_go <= 1'b1;
            end
          end

          RATE_WAIT: begin
            if (wait_count >= RX_SEARCH_CYCLES) begin
              rx_run <= 1'b1;
            end
            if (&rate_done) begin
              state <= RATE_END;
              ctl_rate_go <= 1'b0;
            end
          end

          // Step 5: TX restarts at the new rate, and the words that the deskew has aligned since the quads'
          // switch leave.
          RATE_END: begin
            if (wait_count >= RX_SEARCH_CYCLES) begin
              rx_run <= 1'b1;
            end
            if ((rate_done == '0) && rx_run) begin
              state <= START;
              pending_done <= 1'b1;
              ll_ctl_rate_now <= rate_status[2:0];
              ctl_tx_start <= 1'b1;
              tx_run <= 1'b1;
              rx_hold <= 1'b0;
            end
          end

          default: begin
            state <= DOWN;
          end
        endcase
      end
    end
  end

  // TX PRIMING
  // The quads release their TX FIFOs only at four words, so a drain of fewer words would never start.
  always_ff @(posedge clk) begin
    if (!rst_n || !ctl_tx_start) begin
      tx_words <= 3'd0;
    end else if (tx_word_sent && !tx_primed) begin
      tx_words <= tx_words + 3'd1;
    end
  end

  assign tx_primed = (tx_words == RELEASE_WORDS);

  // REQUEST READY
  // In RUN a request is taken only in a cycle where ll_tx_ready is high too. The take itself clears the TX
  // enable, so ll_tx_ready is low from the edge that takes the request and no beat of the next stream is taken
  // before the change. After a TX start, ready waits for the FIFOs' release level, so every beat taken before
  // the request is sent by the drain.
  // START takes a request on the same terms, so that the link layer can follow a partner that never sends the
  // EIEOS the start waits for. Ready falls in the cycle after the deskew releases, and START ends only once it
  // is low, so a take never meets the end of the start and its ll_ctl_done.
  // During a TX restart outside a change the request is taken with TX stopped, and the change's own drain and
  // restart serve for it. Ready falls one cycle before the restart releases TX, so a take never meets the
  // release at one edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ll_ctl_ready <= 1'b0;
    end else begin
      ll_ctl_ready <= ((((state == RUN) || ((state == START) && !rx_released)) && tx_ready_next && tx_primed) ||
                       ((state == RESTART) && !pending_done && !restart_done) ||
                       (state == DOWN)) && !take && !request && !quad_reset;
    end
  end

  // TX FLOW
  // tx_go takes the quads' room flags straight from their registers, because every cycle of lag here
  // is one more word in flight towards a FIFO that has room for six.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_go <= 1'b0;
    end else begin
      tx_go <= ctl_tx_start & (&(sts_tx_room | ~quad_active));
    end
  end

  // The take reaches only the skid buffer's ready register here, not its data enables.
  assign tx_enable = tx_run && !request && !take;
  assign tx_flush = !ctl_tx_start;
  assign busy = (state != RUN) && (state != DOWN);

endmodule
