// Quad rate register and PIPE rate-change handshake in the clock-generator domain.
module lsp_quad_rate
  import lsp_pkg::*;
(
  input  logic             max_pclk,
  input  logic             clkgen_rst_n,
  input  logic             pclk,
  input  logic             pclk_rst_n,
  input  logic             core_clk,

  input  logic [2:0]       ctl_rate,
  input  logic             ctl_rate_go,
  input  logic [LANES-1:0] pipe_pclk_change_ok,
  input  logic [LANES-1:0] pipe_phy_status,

  output logic [2:0]       pipe_rate,
  output logic [1:0]       pipe_width,
  output logic             pipe_pclk_change_ack,
  output logic             select_fast,
  output logic [2:0]       pclk_rate,
  output logic [2:0]       core_rate,
  output logic             core_rate_done,
  output logic             core_rate_settled, // no change back after a withdrawn go pending
  output logic             core_change_start, // toggles when a change begins, on core_clk
  output logic             pclk_change_end    // toggles when the PHY runs at the new rate, on pclk
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WAIT_OK,
    SWITCH,
    ACK,
    DONE,
    REVERT
  } state_t;

  localparam logic [3:0] END_CYCLES = 4'd8;

  state_t           state_q;
  logic [2:0]       rate_q;
  logic [2:0]       kept_rate_q;          // rate before the change in progress
  logic             withdrawn_q;          // go fell before the change was done
  logic             reverting_q;
  logic             settled_q;
  logic [1:0]       width_q;
  logic             select_fast_q;
  logic             ack_q;
  logic             arm_q;
  logic             done_q;
  logic [3:0]       wait_count_q;
  logic [2:0]       pipe_rate_q;
  logic [1:0]       pipe_width_q;
  logic             change_start_q;
  logic             change_end_q;

  logic [2:0]       request_rate;
  logic             request_go;
  logic [2:0]       request_clamped;
  logic [LANES-1:0] change_ok;
  logic [LANES-1:0] status_seen;
  logic             arm_pclk;
  logic [LANES-1:0] status_seen_q;

  // SYNCHRONIZERS INTO THE CLOCK-GENERATOR DOMAIN
  lsp_sync #(.WIDTH(3)) u_rate_sync (
    .clk (max_pclk),
    .d   (ctl_rate),
    .q   (request_rate)
  );

  lsp_sync u_go_sync (
    .clk (max_pclk),
    .d   (ctl_rate_go),
    .q   (request_go)
  );

  lsp_sync #(.WIDTH(LANES)) u_change_ok_sync (
    .clk (max_pclk),
    .d   (pipe_pclk_change_ok),
    .q   (change_ok)
  );

  lsp_sync #(.WIDTH(LANES)) u_status_sync (
    .clk (max_pclk),
    .d   (status_seen_q),
    .q   (status_seen)
  );

  assign request_clamped = (request_rate > RATE_GEN6) ? RATE_GEN6 : request_rate;

  // HANDSHAKE
  always_ff @(posedge max_pclk) begin
    if (!clkgen_rst_n) begin
      state_q <= IDLE;
      rate_q <= RATE_GEN1;
      kept_rate_q <= RATE_GEN1;
      withdrawn_q <= 1'b0;
      reverting_q <= 1'b0;
      settled_q <= 1'b1;
      width_q <= pipe_width_code(RATE_GEN1);
      select_fast_q <= 1'b0;
      ack_q <= 1'b0;
      arm_q <= 1'b0;
      done_q <= 1'b0;
      wait_count_q <= 4'd0;
      change_start_q <= 1'b0;
      change_end_q <= 1'b0;
    end else begin
      settled_q <= !withdrawn_q && !reverting_q;
      if (!request_go && !reverting_q && ((state_q == WAIT_OK) || (state_q == SWITCH) || (state_q == ACK))) begin
        withdrawn_q <= 1'b1;
      end
      case (state_q)
        IDLE: begin
          if (request_go) begin
            state_q <= LOAD;
          end
        end
        // The rate is read one cycle after go is seen. A rate bit reaches its first stage at most 625 ps after
        // go does, less than one 1 ns max_pclk period, so it is captured at most one edge after go's first
        // stage and shows at request_rate at most one edge after request_go rises.
        // A PHY raises PclkChangeOk only after Rate has moved, so the rate in force completes without the
        // handshake and the mux stays.
        // A core reset can end go within a cycle of its rise, and the quads'
        // synchronizers then disagree on it. A go already gone here is
        // dropped, and a change whose go falls later is completed with the PHY
        // and then undone, so every quad keeps its rate.
        LOAD: begin
          if (!request_go) begin
            state_q <= IDLE;
          end else if (request_clamped == rate_q) begin
            done_q <= 1'b1;
            change_start_q <= !change_start_q;
            wait_count_q <= 4'd0;
            state_q <= DONE;
          end else begin
            change_start_q <= !change_start_q;
            kept_rate_q <= rate_q;
            rate_q <= request_clamped;
            width_q <= pipe_width_code(request_clamped);
            arm_q <= 1'b1;
            state_q <= WAIT_OK;
          end
        end
        WAIT_OK: begin
          if (&change_ok) begin
            select_fast_q <= is_high_rate(rate_q);
            wait_count_q <= 4'd0;
            state_q <= SWITCH;
          end
        end
        SWITCH: begin
          wait_count_q <= wait_count_q + 4'd1;
          if (wait_count_q == 4'd15) begin
            ack_q <= 1'b1;
            state_q <= ACK;
          end
        end
        ACK: begin
          if (&status_seen) begin
            ack_q <= 1'b0;
            arm_q <= 1'b0;
            wait_count_q <= 4'd0;
            if (reverting_q) begin
              reverting_q <= 1'b0;
              change_end_q <= change_start_q;
              state_q <= IDLE;
            end else if (withdrawn_q || !request_go) begin
              withdrawn_q <= 1'b0;
              reverting_q <= 1'b1;
              state_q <= REVERT;
            end else begin
              done_q <= 1'b1;
              change_end_q <= change_start_q;
              wait_count_q <= END_CYCLES;
              state_q <= DONE;
            end
          end
        end
        // The status flags clear while arm is low, before the second handshake.
        REVERT: begin
          wait_count_q <= wait_count_q + 4'd1;
          if (wait_count_q == 4'd15) begin
            rate_q <= kept_rate_q;
            width_q <= pipe_width_code(kept_rate_q);
            arm_q <= 1'b1;
            state_q <= WAIT_OK;
          end
        end
        // A quad that keeps its rate ends its part some cycles after the
        // start, so the core side always takes the start first.
        DONE: begin
          if (wait_count_q != END_CYCLES) begin
            wait_count_q <= wait_count_q + 4'd1;
          end else begin
            change_end_q <= change_start_q;
            if (!request_go) begin
              done_q <= 1'b0;
              state_q <= IDLE;
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign pipe_pclk_change_ack = ack_q;
  assign select_fast = select_fast_q;

  // RATE AND WIDTH ON PCLK
  // Like the TX outputs these leave a pclk register. In low mode a max_pclk
  // register can move at a falling pclk edge, and after a PIPE reset the PHY
  // would then see Gen1 one edge before TX enters electrical idle.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      pipe_rate_q <= RATE_GEN1;
      pipe_width_q <= pipe_width_code(RATE_GEN1);
    end else begin
      pipe_rate_q <= rate_q;
      pipe_width_q <= width_q;
    end
  end

  assign pipe_rate = pipe_rate_q;
  assign pipe_width = pipe_width_q;

  // PHY STATUS CAPTURE ON PCLK
  // The flags are armed from the start of a change, before the mux switches,
  // so a PhyStatus pulse that follows the ack closely is never missed.
  lsp_sync u_arm_sync (
    .clk (pclk),
    .d   (arm_q),
    .q   (arm_pclk)
  );

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      status_seen_q <= '0;
    end else if (!arm_pclk) begin
      status_seen_q <= '0;
    end else begin
      status_seen_q <= status_seen_q | pipe_phy_status;
    end
  end

  // RATE AND DONE TO THE OTHER DOMAINS
  lsp_sync #(.WIDTH(3)) u_pclk_rate_sync (
    .clk (pclk),
    .d   (rate_q),
    .q   (pclk_rate)
  );

  lsp_sync #(.WIDTH(3)) u_core_rate_sync (
    .clk (core_clk),
    .d   (rate_q),
    .q   (core_rate)
  );

  lsp_sync u_done_sync (
    .clk (core_clk),
    .d   (done_q),
    .q   (core_rate_done)
  );

  lsp_sync u_settled_sync (
    .clk (core_clk),
    .d   (settled_q),
    .q   (core_rate_settled)
  );

  // RX RE-ARM OF A CHANGE
  // The core side drops marks from the start of the change and the pclk side
  // frames again from its end, so no set received before the PHY runs at the
  // new rate reaches the deskew.
  lsp_sync u_change_start_sync (
    .clk (core_clk),
    .d   (change_start_q),
    .q   (core_change_start)
  );

  lsp_sync u_change_end_sync (
    .clk (pclk),
    .d   (change_end_q),
    .q   (pclk_change_end)
  );

endmodule
