`timescale 1ns/1ps

module lsp_phy_model #(
  parameter int QUAD = 0
) (
  output logic max_pclk,
  input logic pipe_rst_n,
  input logic pipe_pclk,
  input logic [2:0] pipe_rate,
  input logic [1:0] pipe_width,
  input logic pipe_pclk_change_ack,
  output logic [3:0] pipe_pclk_change_ok,
  output logic [3:0] pipe_phy_status,
  input logic [255:0] pipe_tx_data,
  input logic [31:0] pipe_tx_datak,
  input logic [3:0] pipe_tx_data_valid,
  input logic [3:0] pipe_tx_start_block,
  input logic [7:0] pipe_tx_sync_header,
  input logic [3:0] pipe_tx_elec_idle,
  output logic [255:0] pipe_rx_data,
  output logic [31:0] pipe_rx_datak,
  output logic [3:0] pipe_rx_valid,
  output logic [3:0] pipe_rx_data_valid,
  output logic [3:0] pipe_rx_start_block,
  output logic [7:0] pipe_rx_sync_header
);

  import lsp_model_pkg::*;

  localparam int OK_DELAY = 4;          // pclk cycles from a change seen to pclk_change_ok
  localparam int RX_RESUME_DELAY = 8;   // pclk cycles from the end of a change to RX data
  localparam int DELAY_DEPTH = 128;     // PIPE words of RX skew at most
  localparam int MAX_REPORTS = 10;

  typedef struct packed {
    symbol_t s;
    logic tag;
  } rx_entry_t;

  typedef struct packed {
    logic [7:0] data;
    logic k;
    logic start;                        // first byte of a block
    logic os;                           // ordered-set block
    logic tag;
    logic plain;                        // pushed by the bench, not an inserted SKP byte
    logic last;                         // last byte of a block (always at 8b/10b)
    logic eios_end;
  } line_t;

  typedef struct packed {
    logic valid;
    logic data_valid;
    logic start;
    logic [1:0] sync;
    logic [63:0] data;
    logic [7:0] datak;
    logic tag;
    logic [3:0] plain;
  } rx_word_t;

  typedef enum int {HS_IDLE, HS_DELAY, HS_OK, HS_ACKED, HS_STATUS, HS_ACK_LOW} handshake_t;

  // ERRORS
  int errors;
  bit checks_on = 1;

  function automatic void report(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("BENCH FAIL phy model quad %0d: %s", QUAD, message);
      $error("phy model quad %0d: %s", QUAD, message);
    end
  endfunction

  function automatic int error_count();
    return errors;
  endfunction

  task automatic set_checks(bit on);
    checks_on = on;
  endtask

  // MAX_PCLK
  // Each half period is 500 ps, lengthened or shortened by 1 ps whenever the accumulated
  // ppm offset reaches a whole picosecond.
  int clock_ppm;
  int clock_phase_ps;
  int clock_shift_ps;
  real clock_drift_ps;
  bit clock_started;
  bit clock_locked;                     // pclk period steady at the rate's
  int lock_count;

  task automatic set_clock(real phase_ps, int ppm);
    int phase;
    phase = int'(phase_ps) % 1000;
    if (phase < 0) phase += 1000;
    clock_ppm = ppm;
    if (clock_started) clock_shift_ps = (phase - clock_phase_ps + 1000) % 1000;
    clock_phase_ps = phase;

    // the shift stretches one max_pclk period, which is no pclk change of the quad's
    if (clock_shift_ps != 0) begin
      clock_locked = 0;
      lock_count = 0;
    end
  endtask

  function automatic int next_half_ps();
    clock_drift_ps += real'(clock_ppm) * 0.0005;
    if (clock_drift_ps >= 1.0) begin
      clock_drift_ps -= 1.0;
      return 499;
    end
    if (clock_drift_ps <= -1.0) begin
      clock_drift_ps += 1.0;
      return 501;
    end
    return 500;
  endfunction

  initial begin : clock_source
    int half;
    max_pclk = 1'b0;
    // The first edge comes after the resets fall at 1 ps, never with them.
    #0.002;
    if (clock_phase_ps > 2) #(real'(clock_phase_ps - 2) / 1000.0);
    clock_started = 1;
    forever begin
      max_pclk = 1'b1;
      half = next_half_ps();
      #(real'(half) / 1000.0);
      max_pclk = 1'b0;
      half = next_half_ps() + clock_shift_ps;
      clock_shift_ps = 0;
      #(real'(half) / 1000.0);
    end
  end

  // TX SAMPLE
  // TX is sampled on the falling edge and used at the next rising edge, which avoids a race
  // with the DUT's own pclk edge and still gives the value captured at that rising edge.
  logic [255:0] tx_data_s;
  logic [31:0] tx_datak_s;
  logic [3:0] tx_data_valid_s;
  logic [3:0] tx_start_block_s;
  logic [7:0] tx_sync_header_s;
  logic [3:0] tx_elec_idle_s;
  logic ack_s;
  logic [2:0] rate_s;
  logic [1:0] width_s;

  always @(negedge pipe_pclk) begin
    tx_data_s = pipe_tx_data;
    tx_datak_s = pipe_tx_datak;
    tx_data_valid_s = pipe_tx_data_valid;
    tx_start_block_s = pipe_tx_start_block;
    tx_sync_header_s = pipe_tx_sync_header;
    tx_elec_idle_s = pipe_tx_elec_idle;
    ack_s = pipe_pclk_change_ack;
    rate_s = pipe_rate;
    width_s = pipe_width;
  end

  function automatic int sampled_rate();
    if ($isunknown(rate_s)) return 0;
    return rate_code(int'(rate_s));
  endfunction

  // LANE CONFIGURATION
  // A new logical number or activity takes effect on TX while the lane is in electrical
  // idle, and on RX while the lane sends nothing, so a change never splits a stream.
  int config_logical [4] = '{0, 1, 2, 3};
  bit config_active [4] = '{1, 1, 1, 1};

  task automatic set_lane(int lane, int logical, bit active);
    config_logical[lane] = logical;
    config_active[lane] = active;
  endtask

  // PCLK AND RATE HANDSHAKE
  real edge_time;
  real last_edge = -1.0;
  real period_ps;
  int lock_rate;
  real lock_period;
  handshake_t hs_state;
  int hs_count;
  logic [2:0] seen_rate;
  logic [1:0] seen_width;
  logic seen_ack;
  int rate_changes_done;
  logic [3:0] change_ok_next;
  logic [3:0] phy_status_next;
  bit rx_early;                         // RX resumes with phy_status, before the ack falls
  int rx_resume_cycles = RX_RESUME_DELAY;
  bit rx_cut;                           // the old stream ends where the handshake ends
  real ok_late_ns;                      // at least this long from a moved rate to pclk_change_ok
  real status_late_ns;                  // and from pclk_change_ack to phy_status
  real hs_since;

  function automatic int rate_changes();
    return rate_changes_done;
  endfunction

  task automatic set_handshake_delay(real ok_ns, real status_ns);
    ok_late_ns = ok_ns;
    status_late_ns = status_ns;
  endtask

  function automatic bit handshake_idle();
    return hs_state == HS_IDLE;
  endfunction

  function automatic bit period_near(real period, real expected);
    return period >= expected * 0.98 && period <= expected * 1.02;
  endfunction

  // A pclk change without pclk_change_ok is reported only if the rate code then stays put
  // for CLOCK_GRACE cycles, because a reset of the quad's PIPE side also moves pclk and
  // returns the rate code to Gen1 a few cycles later.
  localparam int CLOCK_GRACE = 16;
  int clock_fault_wait;
  string clock_fault;

  task automatic check_clock();
    int expected;
    if (last_edge >= 0.0) period_ps = (edge_time - last_edge) * 1000.0;
    last_edge = edge_time;
    if (period_ps <= 0.0) return;
    expected = pclk_period_ps(sampled_rate());

    if (clock_fault_wait > 0) begin
      if (sampled_rate() != lock_rate || !checks_on) begin
        clock_fault_wait = 0;
      end else begin
        clock_fault_wait--;
        if (clock_fault_wait == 0) report(clock_fault);
      end
    end

    if (hs_state == HS_ACKED || hs_state == HS_STATUS || hs_state == HS_ACK_LOW) begin
      if (checks_on && !period_near(period_ps, expected))
        report($sformatf("pclk period %0.1f ps after pclk_change_ack, rate %0d needs %0d ps",
                         period_ps, sampled_rate(), expected));
      return;
    end
    if (hs_state == HS_OK) return;

    if (!clock_locked) begin
      lock_count = period_near(period_ps, expected) ? lock_count + 1 : 0;
      if (lock_count >= 4) begin
        clock_locked = 1;
        lock_rate = sampled_rate();
        lock_period = expected;
      end
      return;
    end
    if (period_near(period_ps, lock_period)) return;

    if (checks_on && sampled_rate() == lock_rate && period_ps < lock_period * 1.5) begin
      clock_fault = $sformatf("pclk period changed to %0.1f ps without pclk_change_ok", period_ps);
      clock_fault_wait = CLOCK_GRACE;
    end
    clock_locked = 0;
    lock_count = 0;
  endtask

  // A PIPE PHY offers pclk_change_ok only once the MAC has moved Rate, Width or PCLK. A request for the rate
  // already in force moves none of them and gets no answer.
  task automatic run_handshake();
    bit rate_moved;
    bit ack;

    rate_moved = !$isunknown({rate_s, width_s, seen_rate, seen_width}) &&
                 (rate_s != seen_rate || width_s != seen_width);
    ack = (ack_s === 1'b1);
    if (checks_on && !$isunknown({rate_s, width_s}) && int'(width_s) != pipe_width_code(sampled_rate()))
      report($sformatf("pipe_width %0d with pipe_rate %0d, expected %0d", width_s, rate_s, pipe_width_code(sampled_rate())));
    seen_rate = rate_s;
    seen_width = width_s;
    phy_status_next = 4'h0;

    case (hs_state)
      HS_IDLE, HS_DELAY: begin
        if (ack && !seen_ack && checks_on)
          report("pclk_change_ack raised before pclk_change_ok");
        if (hs_state == HS_IDLE) begin
          if (rate_moved) begin
            hs_state = HS_DELAY;
            hs_count = OK_DELAY;
            hs_since = edge_time;
          end
        end else begin
          if (hs_count > 0) hs_count--;
          if (hs_count == 0 && edge_time - hs_since >= ok_late_ns) begin
            hs_state = HS_OK;
            change_ok_next = 4'hF;
          end
        end
      end
      HS_OK: begin
        if (ack) begin
          if (checks_on && !period_near(period_ps, pclk_period_ps(sampled_rate())))
            report($sformatf("pclk period %0.1f ps at pclk_change_ack, rate %0d needs %0d ps",
                             period_ps, sampled_rate(), pclk_period_ps(sampled_rate())));
          if (status_late_ns > 0.0) begin
            hs_state = HS_ACKED;
            hs_since = edge_time;
          end else begin
            hs_state = HS_STATUS;
            phy_status_next = 4'hF;
            change_ok_next = 4'h0;
            if (rx_early) rx_new_rate(sampled_rate(), 1);
          end
        end
      end
      // A quad whose PIPE side is reset here drops its ack without phy_status, and the bench resets the model.
      HS_ACKED: begin
        if (!ack) begin
          hs_state = HS_IDLE;
          change_ok_next = 4'h0;
        end else if (edge_time - hs_since >= status_late_ns) begin
          hs_state = HS_STATUS;
          phy_status_next = 4'hF;
          change_ok_next = 4'h0;
          if (rx_early) rx_new_rate(sampled_rate(), 1);
        end
      end
      HS_STATUS: begin
        hs_state = HS_ACK_LOW;
      end
      default: begin
        if (!ack) begin
          hs_state = HS_IDLE;
          clock_locked = 1;
          lock_rate = sampled_rate();
          lock_period = pclk_period_ps(lock_rate);
          rate_changes_done++;
          if (rx_cut) rx_drop_queued();
          if (!rx_early) rx_new_rate(sampled_rate(), 1);
        end
      end
    endcase
    seen_ack = ack;
  endtask

  // RX STATE
  rx_entry_t rx_plain [4][$];
  line_t rx_line [4][$];
  scrambler_model rx_scrambler [4];
  int rx_rate;
  int rx_logical [4];
  bit rx_active [4];
  int rx_skp_interval;
  int rx_skp_length [4];                // 0 for the default length of the rate
  longint rx_since_skp [4];
  int rx_skp_sets [4];                  // SKP ordered sets inserted since reset
  int rx_skp_early [4];                 // number of the set sent one symbol ahead of the interval
  int rx_os_pos [4];                    // 8b/10b: index within the ordered set being fed
  int rx_os_length [4];
  bit rx_os_eios [4];
  int rx_block_left [4];                // 128b/130b: bytes of the fed block still to come
  bit rx_block_skp [4];
  bit rx_block_eios [4];
  bit rx_at_boundary [4];
  int rx_blocks_since_gap [4];
  bit rx_gen1_phase [4];
  bit rx_hold [4];
  int rx_resume_wait;
  bit rx_tag_next [4];
  real rx_tag_at [4];
  longint rx_pushed [4];
  longint rx_sent_count [4];
  rx_word_t rx_delay [4][DELAY_DEPTH];
  int rx_write;
  int rx_skew [4];
  int rx_skew_symbols [4];
  int rx_delay_cycles [4];              // pclk cycles on top of the skew in symbols
  int rx_idle_run [4];
  bit rx_order_reported;

  task automatic push_rx(int lane, symbol_t s);
    rx_entry_t e;
    e.s = s;
    e.tag = rx_tag_next[lane];
    rx_tag_next[lane] = 0;
    rx_plain[lane].push_back(e);
    rx_pushed[lane]++;
  endtask

  task automatic tag_rx(int lane);
    rx_tag_next[lane] = 1;
    rx_tag_at[lane] = -1.0;
  endtask

  function automatic real rx_tag_time(int lane);
    return rx_tag_at[lane];
  endfunction

  function automatic int rx_pending(int lane);
    return int'(rx_pushed[lane] - rx_sent_count[lane]);
  endfunction

  function automatic longint rx_sent(int lane);
    return rx_sent_count[lane];
  endfunction

  task automatic set_rx_skp(int interval_symbols, int length_lane0, int length_lane1,
                            int length_lane2, int length_lane3);
    rx_skp_interval = interval_symbols;
    rx_skp_length[0] = length_lane0;
    rx_skp_length[1] = length_lane1;
    rx_skp_length[2] = length_lane2;
    rx_skp_length[3] = length_lane3;
  endtask

  task automatic lead_rx_skp(int lane, int set);
    rx_skp_early[lane] = set;
  endtask

  function automatic int rx_skp_count(int lane);
    return rx_skp_sets[lane];
  endfunction

  task automatic set_rx_skew(int lane, int symbols);
    rx_skew_symbols[lane] = symbols;
  endtask

  task automatic set_rx_delay(int lane, int cycles);
    rx_delay_cycles[lane] = cycles;
  endtask

  // Lets the lanes send again after an EIOS without a rate change.
  task automatic rx_release();
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++)
      rx_hold[lane] = 0;
  endtask

  task automatic set_rx_early(bit on);
    rx_early = on;
  endtask

  // pclk cycles from the end of a change to the first RX word, RX_RESUME_DELAY for -1
  task automatic set_rx_resume(int cycles);
    rx_resume_cycles = cycles < 0 ? RX_RESUME_DELAY : cycles;
  endtask

  // With the cut on, whatever the partner queued at the old rate is dropped as the handshake ends, so the
  // old stream runs up to the end of the change and the new one starts clean.
  task automatic set_rx_cut(bit on);
    rx_cut = on;
  endtask

  task automatic rx_drop_queued();
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      rx_pushed[lane] -= rx_plain[lane].size();
      foreach (rx_line[lane][i]) rx_pushed[lane] -= longint'(rx_line[lane][i].plain);
      rx_plain[lane].delete();
      rx_line[lane].delete();
    end
  endtask

  // Starts the lanes again at the rate in force, as at the end of a change that left it alone.
  task automatic rx_restart();
    rx_new_rate(rx_rate, 1);
  endtask

  function automatic int skew_cycles(int symbols);
    int bytes;
    if (symbols <= 0) return 0;
    bytes = pipe_bytes(rx_rate);
    if (rx_rate == 0) return 2 * symbols;
    return (symbols + bytes - 1) / bytes;
  endfunction

  task automatic rx_lane_state(int lane);
    rx_scrambler[lane] = new(rx_rate, rx_logical[lane]);
    rx_since_skp[lane] = 0;
    rx_os_pos[lane] = 0;
    rx_os_length[lane] = 0;
    rx_os_eios[lane] = 0;
    rx_block_left[lane] = 0;
    rx_block_skp[lane] = 0;
    rx_block_eios[lane] = 0;
    rx_at_boundary[lane] = 1;
    rx_blocks_since_gap[lane] = 0;
    rx_gen1_phase[lane] = 0;
  endtask

  task automatic rx_new_rate(int rate, bit after_change);
    rx_rate = rate;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      rx_lane_state(lane);
      if (after_change) rx_hold[lane] = 0;
    end
    if (after_change) rx_resume_wait = rx_early ? 0 : rx_resume_cycles;
  endtask

  // RX FEED
  // Moves one plain symbol, or one inserted SKP ordered set, into the lane's line queue.
  task automatic rx_insert_skp(int lane);
    symbol_t set[$];
    symbol_t x;
    line_t b;
    int length;
    length = rx_skp_length[lane];
    if (length <= 0) length = is_8b10b(rx_rate) ? 3 : 16;
    length = skp_length_legal(rx_rate, length);
    set = skp_os(rx_rate, length);
    /* verilator unroll_disable */
    foreach (set[i]) begin
      x = rx_scrambler[lane].step(set[i], 1'b0);
      b = '0;
      b.data = x.data;
      b.k = is_8b10b(rx_rate) ? x.k : 1'b0;
      b.start = !is_8b10b(rx_rate) && i == 0;
      b.os = b.start;
      b.last = is_8b10b(rx_rate) || i == set.size() - 1;
      rx_line[lane].push_back(b);
    end
    rx_since_skp[lane] = 0;
    rx_skp_sets[lane]++;
  endtask

  task automatic rx_feed(int lane);
    rx_entry_t e;
    symbol_t s;
    symbol_t x;
    line_t b;
    bit allowed;
    bit early;
    bit encoding_8b10b;

    encoding_8b10b = is_8b10b(rx_rate);
    e = rx_plain[lane][0];
    s = e.s;

    if (encoding_8b10b) allowed = rx_os_pos[lane] == 0 && !(s.k && s.data == SKP);
    else allowed = s.k;
    early = rx_skp_sets[lane] + 1 == rx_skp_early[lane];
    if (rx_skp_interval > 0 && rx_since_skp[lane] + longint'(early) >= longint'(rx_skp_interval) && allowed) begin
      rx_insert_skp(lane);
      return;
    end

    void'(rx_plain[lane].pop_front());
    x = rx_scrambler[lane].step(s, 1'b0);
    b = '0;
    b.data = x.data;
    b.tag = e.tag;
    b.plain = 1'b1;
    rx_since_skp[lane]++;

    if (encoding_8b10b) begin
      b.k = s.k;
      b.last = 1'b1;
      if (rx_os_pos[lane] == 0) begin
        if (s.k && s.data == COM) begin
          rx_os_pos[lane] = 1;
          rx_os_length[lane] = 16;
          rx_os_eios[lane] = 0;
        end
      end else begin
        if (rx_os_pos[lane] == 1) begin
          if (s.k && s.data == IDL) begin
            rx_os_length[lane] = 4;
            rx_os_eios[lane] = 1;
          end else if (s.k && s.data == SKP) begin
            rx_os_length[lane] = 2;
          end
        end
        rx_os_pos[lane]++;
        if (rx_os_pos[lane] >= rx_os_length[lane]) begin
          rx_os_pos[lane] = 0;
          b.eios_end = rx_os_eios[lane];
        end
      end
    end else begin
      if (s.k) begin
        b.start = 1'b1;
        b.os = s.os;
        rx_block_left[lane] = 16;
        rx_block_skp[lane] = s.os && s.data == BLOCK_SKP;
        rx_block_eios[lane] = s.os && s.data == BLOCK_EIOS;
      end
      if (rx_block_skp[lane] && s.data == BLOCK_SKP_END) rx_block_left[lane] = 4;
      rx_block_left[lane]--;
      b.last = rx_block_left[lane] <= 0;
      b.eios_end = b.last && rx_block_eios[lane];
    end
    rx_line[lane].push_back(b);
  endtask

  // RX WORD
  function automatic rx_word_t idle_word();
    return '0;
  endfunction

  task automatic rx_make_word(int lane, output rx_word_t w);
    int bytes;
    int gap;
    line_t b;

    w = idle_word();
    if (!rx_active[lane] || rx_hold[lane] || rx_resume_wait > 0) begin
      rx_at_boundary[lane] = 1;
      rx_blocks_since_gap[lane] = 0;
      rx_gen1_phase[lane] = 0;
      return;
    end

    bytes = pipe_bytes(rx_rate);
    while (rx_line[lane].size() < bytes && rx_plain[lane].size() != 0)
      rx_feed(lane);

    if (rx_line[lane].size() < bytes) begin
      if (rx_line[lane].size() == 0 && rx_at_boundary[lane]) begin
        rx_blocks_since_gap[lane] = 0;
        rx_gen1_phase[lane] = 0;
        return;
      end
      w.valid = 1'b1;
      return;
    end

    // Gen1 sends every other cycle; 128b/130b skips one cycle every 8 or 16 blocks.
    w.valid = 1'b1;
    if (rx_rate == 0) begin
      rx_gen1_phase[lane] = !rx_gen1_phase[lane];
      if (!rx_gen1_phase[lane]) return;
    end
    gap = gap_blocks(rx_rate);
    if (gap != 0 && rx_line[lane][0].start) begin
      if (rx_blocks_since_gap[lane] >= gap) begin
        rx_blocks_since_gap[lane] = 0;
        return;
      end
      rx_blocks_since_gap[lane]++;
    end

    w.data_valid = 1'b1;
    /* verilator unroll_disable */
    for (int i = 0; i < bytes; i++) begin
      b = rx_line[lane].pop_front();
      w.data[8*i +: 8] = b.data;
      w.datak[i] = b.k;
      w.tag |= b.tag;
      w.plain += 4'(b.plain);
      if (i == 0 && b.start) begin
        w.start = 1'b1;
        w.sync = b.os ? 2'b01 : 2'b10;
      end
      if (i != 0 && b.start && !rx_order_reported) begin
        rx_order_reported = 1;
        report($sformatf("RX lane %0d: a block does not begin a PIPE word; push whole blocks", lane));
      end
      rx_at_boundary[lane] = b.last;
      if (b.eios_end) rx_hold[lane] = 1;
    end
  endtask

  // RX lane settings that wait for an idle lane
  task automatic rx_apply_config(int lane);
    int cycles;
    bit changed;
    if (rx_line[lane].size() != 0 || !rx_at_boundary[lane]) return;
    cycles = skew_cycles(rx_skew_symbols[lane]) + rx_delay_cycles[lane];
    if (cycles > DELAY_DEPTH - 1) cycles = DELAY_DEPTH - 1;
    if (rx_idle_run[lane] <= rx_skew[lane] || rx_idle_run[lane] <= cycles) return;
    rx_skew[lane] = cycles;
    changed = rx_logical[lane] != config_logical[lane] || rx_active[lane] != config_active[lane];
    rx_logical[lane] = config_logical[lane];
    rx_active[lane] = config_active[lane];
    if (changed) rx_lane_state(lane);
  endtask

  // TX STATE
  symbol_t tx_plain [4][$];
  scrambler_model tx_scrambler [4];
  int tx_rate;
  int tx_logical [4];
  bit tx_active [4];
  bit tx_in_idle [4];
  longint tx_count [4];
  int tx_com_state [4];                 // 8b/10b: 0 none, 1 COM held, 2 inside a SKP set
  int tx_skp_symbols [4];
  bit tx_reset_next [4];
  int tx_block_pos [4];                 // 128b/130b: byte within the block, 16 at a boundary
  bit tx_block_skp [4];
  bit tx_skp_bad [4];
  int tx_blocks_since_gap [4];
  bit tx_gap_seen [4];
  int tx_last_valid [4];                // -1 before the first cycle
  bit tx_first_pending [4];
  real tx_first_time [4];
  longint tx_first_index [4];
  longint tx_skp_at [4][$];
  real tx_skp_when [4][$];
  longint tx_idle_at [4][$];
  longint tx_watch_at [4][$];
  real tx_watch_when [4][$];
  longint tx_watch_next [4];

  function automatic bit pop_tx(int lane, output symbol_t s);
    s = '0;
    if (tx_plain[lane].size() == 0) return 0;
    s = tx_plain[lane].pop_front();
    return 1;
  endfunction

  function automatic int tx_pending(int lane);
    return tx_plain[lane].size();
  endfunction

  function automatic longint tx_received(int lane);
    return tx_count[lane];
  endfunction

  function automatic int tx_skp_count(int lane);
    return tx_skp_at[lane].size();
  endfunction

  function automatic longint tx_skp_index(int lane, int n);
    if (n < 0 || n >= tx_skp_at[lane].size()) return -1;
    return tx_skp_at[lane][n];
  endfunction

  function automatic real tx_skp_time(int lane, int n);
    if (n < 0 || n >= tx_skp_when[lane].size()) return -1.0;
    return tx_skp_when[lane][n];
  endfunction

  function automatic int tx_idle_count(int lane);
    return tx_idle_at[lane].size();
  endfunction

  function automatic longint tx_idle_index(int lane, int n);
    if (n < 0 || n >= tx_idle_at[lane].size()) return -1;
    return tx_idle_at[lane][n];
  endfunction

  function automatic real tx_start_time(int lane);
    return tx_first_time[lane];
  endfunction

  function automatic longint tx_start_index(int lane);
    return tx_first_index[lane];
  endfunction

  function automatic void watch_next_update(int lane);
    tx_watch_next[lane] = -1;
    /* verilator unroll_disable */
    for (int i = 0; i < tx_watch_at[lane].size(); i++)
      if (tx_watch_when[lane][i] < 0.0 && tx_watch_at[lane][i] >= tx_count[lane] &&
          (tx_watch_next[lane] < 0 || tx_watch_at[lane][i] < tx_watch_next[lane]))
        tx_watch_next[lane] = tx_watch_at[lane][i];
  endfunction

  task automatic watch_tx_index(int lane, longint n);
    tx_watch_at[lane].push_back(n);
    tx_watch_when[lane].push_back(-1.0);
    watch_next_update(lane);
  endtask

  function automatic real tx_index_time(int lane, longint n);
    /* verilator unroll_disable */
    for (int i = 0; i < tx_watch_at[lane].size(); i++)
      if (tx_watch_at[lane][i] == n) return tx_watch_when[lane][i];
    return -1.0;
  endfunction

  // TX DC BALANCE OF TS1 AND TS2
  // At 8, 16 and 32 GT/s the running balance counts the bits of every TS1 and TS2 symbol as they leave on
  // the pins, DC Balance Symbols included, and saturates bit by bit at 511 either way. It restarts with the
  // lane state when the lane leaves electrical idle, and at an EIEOS whose last block before it, SKP
  // ordered sets aside, carried data.
  int tx_balance [4];                   // ones minus zeros
  bit tx_after_data [4];
  bit tx_block_ts [4];
  logic [7:0] tx_ts_id [4];
  int tx_dc_symbols [4];                // 2: symbols 14 and 15, 1: symbol 15 alone
  bit tx_dc_fewer_ones [4];
  int tx_balance_11 [4];
  int tx_dc_checked;
  int tx_balance_peak;                  // largest balance of any lane since the last read

  // The Base Specification asks for a balance of at least 511 either way, with saturation.
  localparam int BALANCE_LIMIT = 511;

  function automatic int tx_dc_count();
    return tx_dc_checked;
  endfunction

  function automatic int tx_balance_most();
    int most;
    most = tx_balance_peak;
    tx_balance_peak = 0;
    return most;
  endfunction

  function automatic logic [7:0] dc_balance_symbol(int pos, bit fewer_ones);
    if (pos == 14) return fewer_ones ? 8'h20 : 8'hDF;
    return fewer_ones ? 8'h08 : 8'hF7;
  endfunction

  task automatic tx_ts_start(int lane, logic [7:0] data, bit sync_os);
    if (sync_os && data == BLOCK_EIEOS && tx_after_data[lane]) tx_balance[lane] = 0;
    tx_after_data[lane] = !sync_os;
    tx_block_ts[lane] = sync_os && data inside {BLOCK_TS1, BLOCK_TS2} && tx_rate >= 2 && tx_rate <= 4;
    tx_ts_id[lane] = (data == BLOCK_TS1) ? TS1_ID : TS2_ID;
    tx_dc_symbols[lane] = 0;
  endtask

  // Returns 1 for a DC Balance Symbol in its place, which bypassed the scrambler.
  function automatic bit tx_ts_byte(int lane, int pos, logic [7:0] data);
    bit dc;
    logic [7:0] due;
    dc = 0;
    if (!tx_block_ts[lane] || pos > 15) return 0;
    if ((pos == 15 && tx_dc_symbols[lane] >= 1) || (pos == 14 && tx_dc_symbols[lane] == 2)) begin
      due = dc_balance_symbol(pos, tx_dc_fewer_ones[lane]);
      tx_dc_checked++;
      if (data == due) dc = 1;
      else if (checks_on)
        report($sformatf("TX lane %0d: TS%0d symbol %0d is %02hh where DC Balance Symbol %02hh is due, balance %0d after symbol 11",
                         lane, tx_ts_id[lane] == TS1_ID ? 1 : 2, pos, data, due, tx_balance_11[lane]));
    end
    for (int b = 0; b < 8; b++) begin
      tx_balance[lane] += data[b] ? 1 : -1;
      if (tx_balance[lane] > BALANCE_LIMIT) tx_balance[lane] = BALANCE_LIMIT;
      if (tx_balance[lane] < -BALANCE_LIMIT) tx_balance[lane] = -BALANCE_LIMIT;
    end
    if (tx_balance[lane] > tx_balance_peak) tx_balance_peak = tx_balance[lane];
    if (-tx_balance[lane] > tx_balance_peak) tx_balance_peak = -tx_balance[lane];
    if (pos == 11) begin
      int size;
      size = tx_balance[lane] < 0 ? -tx_balance[lane] : tx_balance[lane];
      tx_dc_symbols[lane] = size > 31 ? 2 : size > 15 ? 1 : 0;
      tx_dc_fewer_ones[lane] = tx_balance[lane] > 0;
      tx_balance_11[lane] = tx_balance[lane];
    end
    return dc;
  endfunction

  task automatic tx_lane_state(int lane);
    tx_balance[lane] = 0;
    tx_after_data[lane] = 0;
    tx_block_ts[lane] = 0;
    tx_dc_symbols[lane] = 0;
    tx_scrambler[lane] = new(tx_rate, tx_logical[lane]);
    tx_com_state[lane] = 0;
    tx_skp_symbols[lane] = 0;
    tx_reset_next[lane] = 0;
    tx_block_pos[lane] = 16;
    tx_block_skp[lane] = 0;
    tx_skp_bad[lane] = 0;
    tx_blocks_since_gap[lane] = 0;
    tx_gap_seen[lane] = 0;
    tx_last_valid[lane] = -1;
  endtask

  // TX DECODE
  task automatic tx_emit(int lane, symbol_t s);
    symbol_t x;
    x = tx_scrambler[lane].step(s, tx_reset_next[lane]);
    tx_reset_next[lane] = 0;
    if (tx_count[lane] == tx_watch_next[lane]) begin
      /* verilator unroll_disable */
      for (int i = 0; i < tx_watch_at[lane].size(); i++)
        if (tx_watch_at[lane][i] == tx_count[lane]) tx_watch_when[lane][i] = edge_time;
      tx_count[lane]++;
      watch_next_update(lane);
    end else begin
      tx_count[lane]++;
    end
    tx_plain[lane].push_back(x);
  endtask

  task automatic tx_skp_found(int lane);
    tx_skp_at[lane].push_back(tx_count[lane]);
    tx_skp_when[lane].push_back(edge_time);
  endtask

  // COM is held until the next symbol tells a SKP ordered set from any other.
  task automatic tx_symbol_8b10b(int lane, symbol_t s);
    bit is_com;
    bit is_skp;
    is_com = s.k && s.data == COM;
    is_skp = s.k && s.data == SKP;

    if (tx_com_state[lane] == 1) begin
      if (is_skp) begin
        tx_com_state[lane] = 2;
        tx_skp_symbols[lane] = 1;
        return;
      end
      tx_com_state[lane] = 0;
      tx_emit(lane, sym(COM, 1'b1, 1'b0));
    end else if (tx_com_state[lane] == 2) begin
      if (is_skp) begin
        tx_skp_symbols[lane]++;
        return;
      end
      tx_skp_end_8b10b(lane);
    end

    if (is_com) begin
      tx_com_state[lane] = 1;
      return;
    end
    if (is_skp && checks_on)
      report($sformatf("TX lane %0d: SKP symbol without COM at index %0d", lane, tx_count[lane]));
    tx_emit(lane, s);
  endtask

  task automatic tx_skp_end_8b10b(int lane);
    if (tx_skp_symbols[lane] != 3 && checks_on)
      report($sformatf("TX lane %0d: SKP ordered set with %0d SKP symbols at index %0d",
                       lane, tx_skp_symbols[lane], tx_count[lane]));
    tx_skp_found(lane);
    tx_com_state[lane] = 0;
    tx_reset_next[lane] = 1;
  endtask

  task automatic tx_flush_8b10b(int lane);
    if (tx_com_state[lane] == 1) tx_emit(lane, sym(COM, 1'b1, 1'b0));
    else if (tx_com_state[lane] == 2) tx_skp_end_8b10b(lane);
    tx_com_state[lane] = 0;
  endtask

  task automatic tx_byte_128b(int lane, logic [7:0] data, bit first, bit sync_os);
    int pos;
    bit dc;
    if (first) begin
      tx_block_pos[lane] = 0;
      tx_block_skp[lane] = sync_os && data == BLOCK_SKP;
      tx_skp_bad[lane] = 0;
    end
    pos = tx_block_pos[lane];
    tx_block_pos[lane]++;

    if (tx_block_skp[lane]) begin
      if (pos < 12 && data != BLOCK_SKP) tx_skp_bad[lane] = 1;
      if (pos == 12 && data != BLOCK_SKP_END) tx_skp_bad[lane] = 1;
      if (pos > 12 && data != 8'h00) tx_skp_bad[lane] = 1;
      if (pos == 15) begin
        if (tx_skp_bad[lane] && checks_on)
          report($sformatf("TX lane %0d: SKP ordered set not twelve AAh, E1h, 00h 00h 00h at index %0d",
                           lane, tx_count[lane]));
        tx_skp_found(lane);
      end
      return;
    end

    // a DC Balance Symbol stands for the identifier that the link layer sent
    if (first) tx_ts_start(lane, data, sync_os);
    dc = tx_ts_byte(lane, pos, data);
    tx_emit(lane, sym(data, first, first && sync_os));
    if (dc) tx_plain[lane][tx_plain[lane].size() - 1].data = tx_ts_id[lane];
  endtask

  task automatic tx_lane(int lane);
    int bytes;
    int gap;
    logic valid;
    logic idle;
    logic start;
    logic [1:0] sync;
    logic [63:0] data;
    logic [7:0] datak;

    idle = tx_elec_idle_s[lane];
    valid = tx_data_valid_s[lane];
    if (idle !== 1'b0) begin
      if (!tx_in_idle[lane]) begin
        if (is_8b10b(tx_rate)) tx_flush_8b10b(lane);
        tx_idle_at[lane].push_back(tx_count[lane]);
        tx_in_idle[lane] = 1;
      end
      if (tx_logical[lane] != config_logical[lane] || tx_active[lane] != config_active[lane]) begin
        tx_logical[lane] = config_logical[lane];
        tx_active[lane] = config_active[lane];
      end
      if (valid === 1'b1 && idle === 1'b1 && checks_on)
        report($sformatf("TX lane %0d: data valid during electrical idle", lane));
      return;
    end

    if (tx_in_idle[lane]) begin
      tx_in_idle[lane] = 0;
      tx_lane_state(lane);
      tx_first_pending[lane] = 1;
      if (!tx_active[lane] && checks_on)
        report($sformatf("TX lane %0d left electrical idle but is not in the link", lane));
    end

    // data-valid pattern of the rate
    gap = gap_blocks(tx_rate);
    if (valid !== 1'b1) begin
      if (valid !== 1'b0 && checks_on)
        report($sformatf("TX lane %0d: data valid unknown", lane));
      if (checks_on) begin
        if (tx_rate == 0) begin
          if (tx_last_valid[lane] == 0)
            report($sformatf("TX lane %0d: two data-valid low cycles in a row at Gen1", lane));
        end else if (gap == 0) begin
          report($sformatf("TX lane %0d: data valid low at rate %0d", lane, tx_rate));
        end else begin
          if (tx_block_pos[lane] < 16)
            report($sformatf("TX lane %0d: data valid low inside a block", lane));
          else if (tx_gap_seen[lane] && tx_blocks_since_gap[lane] != gap)
            report($sformatf("TX lane %0d: data valid low after %0d blocks, expected %0d",
                             lane, tx_blocks_since_gap[lane], gap));
        end
      end
      tx_gap_seen[lane] = 1;
      tx_blocks_since_gap[lane] = 0;
      tx_last_valid[lane] = 0;
      return;
    end
    if (tx_rate == 0 && tx_last_valid[lane] == 1 && checks_on)
      report($sformatf("TX lane %0d: two data-valid high cycles in a row at Gen1", lane));
    tx_last_valid[lane] = 1;

    if (tx_first_pending[lane]) begin
      tx_first_pending[lane] = 0;
      tx_first_time[lane] = edge_time;
      tx_first_index[lane] = tx_count[lane];
    end

    bytes = pipe_bytes(tx_rate);
    data = tx_data_s[64*lane +: 64];
    datak = tx_datak_s[8*lane +: 8];
    start = tx_start_block_s[lane];
    sync = tx_sync_header_s[2*lane +: 2];
    if (bytes < 8 && (data >> (8 * bytes)) != 64'h0 && checks_on)
      report($sformatf("TX lane %0d: PIPE data above byte %0d is not zero", lane, bytes - 1));

    if (is_8b10b(tx_rate)) begin
      tx_symbol_8b10b(lane, sym(data[7:0], datak[0], 1'b0));
      return;
    end

    if (start === 1'b1) begin
      if (tx_block_pos[lane] < 16 && checks_on)
        report($sformatf("TX lane %0d: block cut short after %0d bytes", lane, tx_block_pos[lane]));
      if (sync !== 2'b10 && sync !== 2'b01 && checks_on)
        report($sformatf("TX lane %0d: sync header %b", lane, sync));
      if (gap != 0) begin
        tx_blocks_since_gap[lane]++;
        if (tx_blocks_since_gap[lane] > gap && checks_on)
          report($sformatf("TX lane %0d: no data-valid low cycle in %0d blocks", lane, gap));
      end
    end else if (tx_block_pos[lane] >= 16 && checks_on) begin
      report($sformatf("TX lane %0d: start block missing at index %0d", lane, tx_count[lane]));
    end
    /* verilator unroll_disable */
    for (int i = 0; i < bytes; i++)
      tx_byte_128b(lane, data[8*i +: 8], i == 0 && start === 1'b1, sync === 2'b01);
  endtask

  // LOCK CONTROL
  // With the lock kept, pipe_rx_valid stays high on every lane while the lane
  // sends nothing, as with a partner that retrains without a change of speed.
  // A lane told to lose lock holds pipe_rx_valid low for at least the given
  // number of pclk cycles and regains it on a word that begins a block (any
  // word at 8b/10b), and the words it would have sent meanwhile are lost.
  bit rx_lock_kept;
  bit rx_unlocked [4];
  int rx_unlock_left [4];

  task automatic keep_rx_lock(bit on);
    rx_lock_kept = on;
  endtask

  task automatic drop_rx_lock(int lane, int cycles);
    rx_unlock_left[lane] = cycles;
    rx_unlocked[lane] = 1;
  endtask

  task automatic rx_lock_apply(int lane, inout rx_word_t w);
    if (rx_unlocked[lane]) begin
      if (rx_unlock_left[lane] > 0) rx_unlock_left[lane]--;
      if (rx_unlock_left[lane] == 0 && w.valid && w.data_valid && (is_8b10b(rx_rate) || w.start))
        rx_unlocked[lane] = 0;
      else
        w = idle_word();
    end
    if (rx_lock_kept) w.valid = 1'b1;
  endtask

  // RESET
  task automatic reset_model();
    rx_rate = sampled_rate();
    tx_rate = rx_rate;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      rx_plain[lane].delete();
      rx_line[lane].delete();
      rx_logical[lane] = config_logical[lane];
      rx_active[lane] = config_active[lane];
      rx_hold[lane] = 0;
      rx_tag_next[lane] = 0;
      rx_tag_at[lane] = -1.0;
      rx_pushed[lane] = 0;
      rx_skp_sets[lane] = 0;
      rx_skp_early[lane] = 0;
      rx_sent_count[lane] = 0;
      rx_idle_run[lane] = DELAY_DEPTH;
      rx_skew[lane] = skew_cycles(rx_skew_symbols[lane]) + rx_delay_cycles[lane];
      if (rx_skew[lane] > DELAY_DEPTH - 1) rx_skew[lane] = DELAY_DEPTH - 1;
      /* verilator unroll_disable */
      for (int i = 0; i < DELAY_DEPTH; i++)
        rx_delay[lane][i] = idle_word();
      rx_lane_state(lane);

      tx_plain[lane].delete();
      tx_logical[lane] = config_logical[lane];
      tx_active[lane] = config_active[lane];
      tx_in_idle[lane] = 1;
      tx_count[lane] = 0;
      tx_first_pending[lane] = 0;
      tx_first_time[lane] = -1.0;
      tx_first_index[lane] = -1;
      tx_skp_at[lane].delete();
      tx_skp_when[lane].delete();
      tx_idle_at[lane].delete();
      tx_watch_at[lane].delete();
      tx_watch_when[lane].delete();
      tx_watch_next[lane] = -1;
      tx_lane_state(lane);
    end
    rx_resume_wait = 0;
    hs_state = HS_IDLE;
    change_ok_next = 4'h0;
    phy_status_next = 4'h0;
    clock_locked = 0;
    lock_count = 0;
    clock_fault_wait = 0;
  endtask

  // START
  // The quad's outputs are undefined until the first pclk edge that sees the PIPE reset
  // low. The values used at an edge were sampled after the edge before, so the model
  // starts at the edge that follows that one, with the reset values. A pclk that starts
  // high at time zero gives no edge.
  bit reset_edge_seen;
  bit started;

  task automatic start_model();
    started = 1;
    reset_model();
    seen_rate = rate_s;
    seen_width = width_s;
    seen_ack = 1'b0;
  endtask

  // MAIN LOOP
  initial begin : main
    rx_word_t w;
    rx_word_t out [4];
    int read;

    pipe_pclk_change_ok = 4'h0;
    pipe_phy_status = 4'h0;
    pipe_rx_data = '0;
    pipe_rx_datak = '0;
    pipe_rx_valid = 4'h0;
    pipe_rx_data_valid = 4'h0;
    pipe_rx_start_block = 4'h0;
    pipe_rx_sync_header = 8'h0;
    tx_elec_idle_s = 4'hF;
    reset_model();

    forever begin
      @(posedge pipe_pclk);
      edge_time = $realtime;
      if (!started) begin
        if (reset_edge_seen) start_model();
        if (pipe_rst_n === 1'b0 && $realtime > 0.0) reset_edge_seen = 1;
        if (!started) continue;
      end
      check_clock();
      run_handshake();

      if (sampled_rate() != tx_rate) begin
        tx_rate = sampled_rate();
        /* verilator unroll_disable */
        for (int lane = 0; lane < 4; lane++)
          tx_lane_state(lane);
      end
      /* verilator unroll_disable */
      for (int lane = 0; lane < 4; lane++)
        tx_lane(lane);

      // follow a rate code that moved without a handshake (PIPE reset) once RX is quiet
      if (hs_state != HS_ACKED && hs_state != HS_STATUS && hs_state != HS_ACK_LOW && sampled_rate() != rx_rate) begin
        bit quiet;
        quiet = 1;
        /* verilator unroll_disable */
        for (int lane = 0; lane < 4; lane++)
          if (rx_line[lane].size() != 0 || !rx_at_boundary[lane] || rx_idle_run[lane] == 0)
            quiet = 0;
        if (quiet) rx_new_rate(sampled_rate(), 0);
      end

        /* verilator unroll_disable */
        for (int lane = 0; lane < 4; lane++) begin
        rx_apply_config(lane);
        rx_make_word(lane, w);
        rx_idle_run[lane] = w.valid ? 0 : rx_idle_run[lane] + 1;
        rx_delay[lane][rx_write] = w;
        read = (rx_write - rx_skew[lane] + DELAY_DEPTH) % DELAY_DEPTH;
        out[lane] = rx_delay[lane][read];
        if (out[lane].valid && out[lane].data_valid) begin
          rx_sent_count[lane] += longint'(out[lane].plain);
          if (out[lane].tag) rx_tag_at[lane] = edge_time;
        end
        rx_lock_apply(lane, out[lane]);
      end
      rx_write = (rx_write + 1) % DELAY_DEPTH;
      if (rx_resume_wait > 0) rx_resume_wait--;

      #0.1;
      pipe_pclk_change_ok = change_ok_next;
      pipe_phy_status = phy_status_next;
      /* verilator unroll_disable */
      for (int lane = 0; lane < 4; lane++) begin
        pipe_rx_valid[lane] = out[lane].valid;
        pipe_rx_data_valid[lane] = out[lane].valid && out[lane].data_valid;
        pipe_rx_start_block[lane] = out[lane].valid && out[lane].data_valid && out[lane].start;
        pipe_rx_sync_header[2*lane +: 2] = out[lane].start ? out[lane].sync : 2'b00;
        pipe_rx_data[64*lane +: 64] = out[lane].data_valid ? out[lane].data : 64'h0;
        pipe_rx_datak[8*lane +: 8] = out[lane].data_valid ? out[lane].datak : 8'h0;
      end
    end
  end

endmodule
