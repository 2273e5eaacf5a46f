`timescale 1ns/1ps
module lsp_tb;
  import lsp_model_pkg::*;

  typedef symbol_t lanes_t [16];

  typedef struct {
    symbol_t s;
    bit      first;                       // first symbol of a TX epoch
    int      epoch;
  } tx_entry_t;

  typedef struct {
    longint at;                           // entries of the lane before the boundary
    int     pad;
  } tx_boundary_t;

  typedef struct {
    symbol_t s;
    bit      tag;
    int      epoch;
  } rx_entry_t;

  localparam int RX_AHEAD = 40;           // symbols kept queued in each partner lane
  localparam int TRUNC_LIMIT = 400;       // bytes skipped on a lane across a reset
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LINK = 12'h004;
  localparam logic [11:0] REG_SKP = 12'h008;
  localparam logic [11:0] REG_CONTROL = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ERROR = 12'h014;
  localparam logic [11:0] REG_STALL = 12'h018;

  // A dropped word shows on ll_rx only behind every word stored ahead of it, which is at most the 64 words of a
  // deskew lane and the 3 beats of the crossbar stage, output register and skid entry. Once ready is back they
  // leave one beat per cycle, so the beat after the gap is taken within 68 cycles at Gen5 and Gen6, where the
  // few words still due at the overrun arrive well inside that time.
  localparam int RX_DROP_SHOW_CYCLES = 68;

  // RUN CONTROL
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.625;
  int     max_errors = 1;
  int     errors = 0;
  real    watchdog_ns = 200000.0;
  string  bench_fault = "";               // self-test: shifts one expectation so that its check must fail

  // CLOCKS AND RESETS
  logic core_clk = 0;
  logic fabric_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 1;
  logic fabric_rst_n = 1;
  logic [3:0] pipe_rst_n = '1;
  real  core_high = 0.313;
  real  core_low = 0.312;

  // Every reset falls 1 ps after time zero, ahead of any clock edge. The
  // asynchronous assertion of the synchronizers then has an edge to act on,
  // and the reset takes effect at the first clock edge as the interface
  // defines. A fall at time zero itself is no edge when the simulator starts
  // the signal at a random value of 0, and the quads' RTL in a gate-level run
  // of the top then left its synchronizers at their random start.
  initial begin
    #0.001;
    core_rst_n = 0;
    fabric_rst_n = 0;
    pipe_rst_n = '0;
  end

  // PIPE, ONE ENTRY PER QUAD
  logic         max_pclk [4];
  logic         pclk [4];
  logic [2:0]   pipe_rate [4];
  logic [1:0]   pipe_width [4];
  logic         change_ack [4];
  logic [3:0]   change_ok [4];
  logic [3:0]   phy_status [4];
  logic [255:0] tx_data [4];
  logic [31:0]  tx_datak [4];
  logic [3:0]   tx_data_valid [4];
  logic [3:0]   tx_start_block [4];
  logic [7:0]   tx_sync_header [4];
  logic [3:0]   tx_elec_idle [4];
  logic [255:0] rx_data [4];
  logic [31:0]  rx_datak [4];
  logic [3:0]   rx_valid [4];
  logic [3:0]   rx_data_valid [4];
  logic [3:0]   rx_start_block [4];
  logic [7:0]   rx_sync_header [4];

  // LINK LAYER
  logic         ll_tx_valid = 0;
  logic         ll_tx_ready;
  logic [639:0] ll_tx_data = '0;
  logic [79:0]  ll_tx_k = '0;
  logic [79:0]  ll_tx_os = '0;
  logic [6:0]   ll_tx_bytes = '0;
  logic [4:0]   ll_tx_skp_ok = '0;
  logic         ll_rx_valid;
  logic         ll_rx_ready = 1;
  logic [639:0] ll_rx_data;
  logic [79:0]  ll_rx_k;
  logic [79:0]  ll_rx_os;
  logic [6:0]   ll_rx_bytes;
  logic [6:0]   ll_rx_stall_left;
  logic         ll_ctl_valid = 0;
  logic [2:0]   ll_ctl_rate = '0;
  logic         ll_ctl_ready;
  logic         ll_ctl_done;
  logic         ll_ctl_link_up;
  logic [2:0]   ll_ctl_rate_now;

  // FABRIC, AHB, SCAN
  logic         fab_n_valid;
  logic [511:0] fab_n_data;
  logic         fab_n_last;
  logic [7:0]   fab_n_id;
  logic [1:0]   fab_n_resp;
  logic         fab_s_valid;
  logic [511:0] fab_s_data;
  logic         fab_s_last;
  logic [7:0]   fab_s_id;
  logic [1:0]   fab_s_resp;
  logic         ahb_hsel;
  logic         ahb_hwrite;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [39:0]  scan_out;
  logic         scan_mode = 0;
  logic         scan_en = 0;

  // DESIGN UNDER TEST
  lsp_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .fabric_clk(fabric_clk), .fabric_rst_n(fabric_rst_n),
    .pipe0_max_pclk(max_pclk[0]), .pipe0_rst_n(pipe_rst_n[0]), .pipe0_pclk(pclk[0]), .pipe0_rate(pipe_rate[0]),
    .pipe0_width(pipe_width[0]), .pipe0_pclk_change_ack(change_ack[0]), .pipe0_pclk_change_ok(change_ok[0]),
    .pipe0_phy_status(phy_status[0]), .pipe0_tx_data(tx_data[0]), .pipe0_tx_datak(tx_datak[0]),
    .pipe0_tx_data_valid(tx_data_valid[0]), .pipe0_tx_start_block(tx_start_block[0]),
    .pipe0_tx_sync_header(tx_sync_header[0]), .pipe0_tx_elec_idle(tx_elec_idle[0]), .pipe0_rx_data(rx_data[0]),
    .pipe0_rx_datak(rx_datak[0]), .pipe0_rx_valid(rx_valid[0]), .pipe0_rx_data_valid(rx_data_valid[0]),
    .pipe0_rx_start_block(rx_start_block[0]), .pipe0_rx_sync_header(rx_sync_header[0]),
    .pipe1_max_pclk(max_pclk[1]), .pipe1_rst_n(pipe_rst_n[1]), .pipe1_pclk(pclk[1]), .pipe1_rate(pipe_rate[1]),
    .pipe1_width(pipe_width[1]), .pipe1_pclk_change_ack(change_ack[1]), .pipe1_pclk_change_ok(change_ok[1]),
    .pipe1_phy_status(phy_status[1]), .pipe1_tx_data(tx_data[1]), .pipe1_tx_datak(tx_datak[1]),
    .pipe1_tx_data_valid(tx_data_valid[1]), .pipe1_tx_start_block(tx_start_block[1]),
    .pipe1_tx_sync_header(tx_sync_header[1]), .pipe1_tx_elec_idle(tx_elec_idle[1]), .pipe1_rx_data(rx_data[1]),
    .pipe1_rx_datak(rx_datak[1]), .pipe1_rx_valid(rx_valid[1]), .pipe1_rx_data_valid(rx_data_valid[1]),
    .pipe1_rx_start_block(rx_start_block[1]), .pipe1_rx_sync_header(rx_sync_header[1]),
    .pipe2_max_pclk(max_pclk[2]), .pipe2_rst_n(pipe_rst_n[2]), .pipe2_pclk(pclk[2]), .pipe2_rate(pipe_rate[2]),
    .pipe2_width(pipe_width[2]), .pipe2_pclk_change_ack(change_ack[2]), .pipe2_pclk_change_ok(change_ok[2]),
    .pipe2_phy_status(phy_status[2]), .pipe2_tx_data(tx_data[2]), .pipe2_tx_datak(tx_datak[2]),
    .pipe2_tx_data_valid(tx_data_valid[2]), .pipe2_tx_start_block(tx_start_block[2]),
    .pipe2_tx_sync_header(tx_sync_header[2]), .pipe2_tx_elec_idle(tx_elec_idle[2]), .pipe2_rx_data(rx_data[2]),
    .pipe2_rx_datak(rx_datak[2]), .pipe2_rx_valid(rx_valid[2]), .pipe2_rx_data_valid(rx_data_valid[2]),
    .pipe2_rx_start_block(rx_start_block[2]), .pipe2_rx_sync_header(rx_sync_header[2]),
    .pipe3_max_pclk(max_pclk[3]), .pipe3_rst_n(pipe_rst_n[3]), .pipe3_pclk(pclk[3]), .pipe3_rate(pipe_rate[3]),
    .pipe3_width(pipe_width[3]), .pipe3_pclk_change_ack(change_ack[3]), .pipe3_pclk_change_ok(change_ok[3]),
    .pipe3_phy_status(phy_status[3]), .pipe3_tx_data(tx_data[3]), .pipe3_tx_datak(tx_datak[3]),
    .pipe3_tx_data_valid(tx_data_valid[3]), .pipe3_tx_start_block(tx_start_block[3]),
    .pipe3_tx_sync_header(tx_sync_header[3]), .pipe3_tx_elec_idle(tx_elec_idle[3]), .pipe3_rx_data(rx_data[3]),
    .pipe3_rx_datak(rx_datak[3]), .pipe3_rx_valid(rx_valid[3]), .pipe3_rx_data_valid(rx_data_valid[3]),
    .pipe3_rx_start_block(rx_start_block[3]), .pipe3_rx_sync_header(rx_sync_header[3]),
    .ll_tx_valid(ll_tx_valid), .ll_tx_ready(ll_tx_ready), .ll_tx_data(ll_tx_data), .ll_tx_k(ll_tx_k),
    .ll_tx_os(ll_tx_os), .ll_tx_bytes(ll_tx_bytes), .ll_tx_skp_ok(ll_tx_skp_ok),
    .ll_rx_valid(ll_rx_valid), .ll_rx_ready(ll_rx_ready), .ll_rx_data(ll_rx_data), .ll_rx_k(ll_rx_k),
    .ll_rx_os(ll_rx_os), .ll_rx_bytes(ll_rx_bytes), .ll_rx_stall_left(ll_rx_stall_left),
    .ll_ctl_valid(ll_ctl_valid), .ll_ctl_rate(ll_ctl_rate), .ll_ctl_ready(ll_ctl_ready), .ll_ctl_done(ll_ctl_done),
    .ll_ctl_link_up(ll_ctl_link_up), .ll_ctl_rate_now(ll_ctl_rate_now),
    .fab_n_valid(fab_n_valid), .fab_n_data(fab_n_data), .fab_n_last(fab_n_last), .fab_n_id(fab_n_id),
    .fab_n_resp(fab_n_resp), .fab_s_valid(fab_s_valid), .fab_s_data(fab_s_data), .fab_s_last(fab_s_last),
    .fab_s_id(fab_s_id), .fab_s_resp(fab_s_resp),
    .ahb_hsel(ahb_hsel), .ahb_hwrite(ahb_hwrite), .ahb_hready(ahb_hreadyout), .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(40'd0), .scan_out(scan_out)
  );

  // LINK PARTNER PHYS
  lsp_phy_model #(.QUAD(0)) u_phy0 (
    .max_pclk(max_pclk[0]), .pipe_rst_n(pipe_rst_n[0]), .pipe_pclk(pclk[0]), .pipe_rate(pipe_rate[0]), .pipe_width(pipe_width[0]),
    .pipe_pclk_change_ack(change_ack[0]), .pipe_pclk_change_ok(change_ok[0]), .pipe_phy_status(phy_status[0]),
    .pipe_tx_data(tx_data[0]), .pipe_tx_datak(tx_datak[0]), .pipe_tx_data_valid(tx_data_valid[0]),
    .pipe_tx_start_block(tx_start_block[0]), .pipe_tx_sync_header(tx_sync_header[0]), .pipe_tx_elec_idle(tx_elec_idle[0]),
    .pipe_rx_data(rx_data[0]), .pipe_rx_datak(rx_datak[0]), .pipe_rx_valid(rx_valid[0]), .pipe_rx_data_valid(rx_data_valid[0]),
    .pipe_rx_start_block(rx_start_block[0]), .pipe_rx_sync_header(rx_sync_header[0]));
  lsp_phy_model #(.QUAD(1)) u_phy1 (
    .max_pclk(max_pclk[1]), .pipe_rst_n(pipe_rst_n[1]), .pipe_pclk(pclk[1]), .pipe_rate(pipe_rate[1]), .pipe_width(pipe_width[1]),
    .pipe_pclk_change_ack(change_ack[1]), .pipe_pclk_change_ok(change_ok[1]), .pipe_phy_status(phy_status[1]),
    .pipe_tx_data(tx_data[1]), .pipe_tx_datak(tx_datak[1]), .pipe_tx_data_valid(tx_data_valid[1]),
    .pipe_tx_start_block(tx_start_block[1]), .pipe_tx_sync_header(tx_sync_header[1]), .pipe_tx_elec_idle(tx_elec_idle[1]),
    .pipe_rx_data(rx_data[1]), .pipe_rx_datak(rx_datak[1]), .pipe_rx_valid(rx_valid[1]), .pipe_rx_data_valid(rx_data_valid[1]),
    .pipe_rx_start_block(rx_start_block[1]), .pipe_rx_sync_header(rx_sync_header[1]));
  lsp_phy_model #(.QUAD(2)) u_phy2 (
    .max_pclk(max_pclk[2]), .pipe_rst_n(pipe_rst_n[2]), .pipe_pclk(pclk[2]), .pipe_rate(pipe_rate[2]), .pipe_width(pipe_width[2]),
    .pipe_pclk_change_ack(change_ack[2]), .pipe_pclk_change_ok(change_ok[2]), .pipe_phy_status(phy_status[2]),
    .pipe_tx_data(tx_data[2]), .pipe_tx_datak(tx_datak[2]), .pipe_tx_data_valid(tx_data_valid[2]),
    .pipe_tx_start_block(tx_start_block[2]), .pipe_tx_sync_header(tx_sync_header[2]), .pipe_tx_elec_idle(tx_elec_idle[2]),
    .pipe_rx_data(rx_data[2]), .pipe_rx_datak(rx_datak[2]), .pipe_rx_valid(rx_valid[2]), .pipe_rx_data_valid(rx_data_valid[2]),
    .pipe_rx_start_block(rx_start_block[2]), .pipe_rx_sync_header(rx_sync_header[2]));
  lsp_phy_model #(.QUAD(3)) u_phy3 (
    .max_pclk(max_pclk[3]), .pipe_rst_n(pipe_rst_n[3]), .pipe_pclk(pclk[3]), .pipe_rate(pipe_rate[3]), .pipe_width(pipe_width[3]),
    .pipe_pclk_change_ack(change_ack[3]), .pipe_pclk_change_ok(change_ok[3]), .pipe_phy_status(phy_status[3]),
    .pipe_tx_data(tx_data[3]), .pipe_tx_datak(tx_datak[3]), .pipe_tx_data_valid(tx_data_valid[3]),
    .pipe_tx_start_block(tx_start_block[3]), .pipe_tx_sync_header(tx_sync_header[3]), .pipe_tx_elec_idle(tx_elec_idle[3]),
    .pipe_rx_data(rx_data[3]), .pipe_rx_datak(rx_datak[3]), .pipe_rx_valid(rx_valid[3]), .pipe_rx_data_valid(rx_data_valid[3]),
    .pipe_rx_start_block(rx_start_block[3]), .pipe_rx_sync_header(rx_sync_header[3]));

  // REGISTER MASTER AND FEED-THROUGH
  lsp_ahb_master u_ahb (
    .clk(core_clk), .hsel(ahb_hsel), .hwrite(ahb_hwrite), .haddr(ahb_haddr), .htrans(ahb_htrans),
    .hsize(ahb_hsize), .hwdata(ahb_hwdata), .hrdata(ahb_hrdata), .hreadyout(ahb_hreadyout), .hresp(ahb_hresp));

  lsp_fabric_checker u_fabric (
    .fabric_clk(fabric_clk), .fabric_rst_n(fabric_rst_n),
    .fab_n_valid(fab_n_valid), .fab_n_data(fab_n_data), .fab_n_last(fab_n_last), .fab_n_id(fab_n_id), .fab_n_resp(fab_n_resp),
    .fab_s_valid(fab_s_valid), .fab_s_data(fab_s_data), .fab_s_last(fab_s_last), .fab_s_id(fab_s_id), .fab_s_resp(fab_s_resp));

  // FAILURE REPORTING
  function automatic void finish_fail(input string text);
    $display("BENCH FAIL %s", text);
    $error("%s", text);
    $finish;
  endfunction

  longint cycle = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    if (errors >= max_errors) finish_fail(text);
  endfunction

  // PHY ACCESS BY PHYSICAL LANE
  task automatic phy_push_rx(input int p, input symbol_t s);
    case (p / 4)
      0: u_phy0.push_rx(p % 4, s);
      1: u_phy1.push_rx(p % 4, s);
      2: u_phy2.push_rx(p % 4, s);
      default: u_phy3.push_rx(p % 4, s);
    endcase
  endtask

  function automatic int phy_rx_pending(input int p);
    case (p / 4)
      0: return u_phy0.rx_pending(p % 4);
      1: return u_phy1.rx_pending(p % 4);
      2: return u_phy2.rx_pending(p % 4);
      default: return u_phy3.rx_pending(p % 4);
    endcase
  endfunction

  task automatic phy_tag_rx(input int p);
    case (p / 4)
      0: u_phy0.tag_rx(p % 4);
      1: u_phy1.tag_rx(p % 4);
      2: u_phy2.tag_rx(p % 4);
      default: u_phy3.tag_rx(p % 4);
    endcase
  endtask

  function automatic real phy_rx_tag_time(input int p);
    case (p / 4)
      0: return u_phy0.rx_tag_time(p % 4);
      1: return u_phy1.rx_tag_time(p % 4);
      2: return u_phy2.rx_tag_time(p % 4);
      default: return u_phy3.rx_tag_time(p % 4);
    endcase
  endfunction

  function automatic bit phy_pop_tx(input int p, output symbol_t s);
    case (p / 4)
      0: return u_phy0.pop_tx(p % 4, s);
      1: return u_phy1.pop_tx(p % 4, s);
      2: return u_phy2.pop_tx(p % 4, s);
      default: return u_phy3.pop_tx(p % 4, s);
    endcase
  endfunction

  function automatic int phy_tx_skp_count(input int p);
    case (p / 4)
      0: return u_phy0.tx_skp_count(p % 4);
      1: return u_phy1.tx_skp_count(p % 4);
      2: return u_phy2.tx_skp_count(p % 4);
      default: return u_phy3.tx_skp_count(p % 4);
    endcase
  endfunction

  function automatic longint phy_tx_skp_index(input int p, input int n);
    case (p / 4)
      0: return u_phy0.tx_skp_index(p % 4, n);
      1: return u_phy1.tx_skp_index(p % 4, n);
      2: return u_phy2.tx_skp_index(p % 4, n);
      default: return u_phy3.tx_skp_index(p % 4, n);
    endcase
  endfunction

  task automatic phy_watch_tx_index(input int p, input longint n);
    case (p / 4)
      0: u_phy0.watch_tx_index(p % 4, n);
      1: u_phy1.watch_tx_index(p % 4, n);
      2: u_phy2.watch_tx_index(p % 4, n);
      default: u_phy3.watch_tx_index(p % 4, n);
    endcase
  endtask

  function automatic real phy_tx_index_time(input int p, input longint n);
    case (p / 4)
      0: return u_phy0.tx_index_time(p % 4, n);
      1: return u_phy1.tx_index_time(p % 4, n);
      2: return u_phy2.tx_index_time(p % 4, n);
      default: return u_phy3.tx_index_time(p % 4, n);
    endcase
  endfunction

  task automatic phy_set_lane(input int p, input int logical, input bit active);
    case (p / 4)
      0: u_phy0.set_lane(p % 4, logical, active);
      1: u_phy1.set_lane(p % 4, logical, active);
      2: u_phy2.set_lane(p % 4, logical, active);
      default: u_phy3.set_lane(p % 4, logical, active);
    endcase
  endtask

  task automatic phy_set_rx_skew(input int p, input int symbols);
    case (p / 4)
      0: u_phy0.set_rx_skew(p % 4, symbols);
      1: u_phy1.set_rx_skew(p % 4, symbols);
      2: u_phy2.set_rx_skew(p % 4, symbols);
      default: u_phy3.set_rx_skew(p % 4, symbols);
    endcase
  endtask

  task automatic phy_set_rx_delay(input int p, input int cycles);
    case (p / 4)
      0: u_phy0.set_rx_delay(p % 4, cycles);
      1: u_phy1.set_rx_delay(p % 4, cycles);
      2: u_phy2.set_rx_delay(p % 4, cycles);
      default: u_phy3.set_rx_delay(p % 4, cycles);
    endcase
  endtask

  task automatic phy_lead_rx_skp(input int p, input int set);
    case (p / 4)
      0: u_phy0.lead_rx_skp(p % 4, set);
      1: u_phy1.lead_rx_skp(p % 4, set);
      2: u_phy2.lead_rx_skp(p % 4, set);
      default: u_phy3.lead_rx_skp(p % 4, set);
    endcase
  endtask

  function automatic int phy_rx_skp_count(input int p);
    case (p / 4)
      0: return u_phy0.rx_skp_count(p % 4);
      1: return u_phy1.rx_skp_count(p % 4);
      2: return u_phy2.rx_skp_count(p % 4);
      default: return u_phy3.rx_skp_count(p % 4);
    endcase
  endfunction

  task automatic phy_set_rx_skp(input int k, input int interval, input int l0, input int l1, input int l2, input int l3);
    case (k)
      0: u_phy0.set_rx_skp(interval, l0, l1, l2, l3);
      1: u_phy1.set_rx_skp(interval, l0, l1, l2, l3);
      2: u_phy2.set_rx_skp(interval, l0, l1, l2, l3);
      default: u_phy3.set_rx_skp(interval, l0, l1, l2, l3);
    endcase
  endtask

  task automatic phy_set_clock(input int k, input real phase_ps, input int ppm);
    case (k)
      0: u_phy0.set_clock(phase_ps, ppm);
      1: u_phy1.set_clock(phase_ps, ppm);
      2: u_phy2.set_clock(phase_ps, ppm);
      default: u_phy3.set_clock(phase_ps, ppm);
    endcase
  endtask

  task automatic phy_set_rx_early(input bit on);
    u_phy0.set_rx_early(on);
    u_phy1.set_rx_early(on);
    u_phy2.set_rx_early(on);
    u_phy3.set_rx_early(on);
  endtask

  task automatic phy_set_rx_resume(input int cycles);
    u_phy0.set_rx_resume(cycles);
    u_phy1.set_rx_resume(cycles);
    u_phy2.set_rx_resume(cycles);
    u_phy3.set_rx_resume(cycles);
  endtask

  task automatic phy_reset_model(input int k);
    case (k)
      0: u_phy0.reset_model();
      1: u_phy1.reset_model();
      2: u_phy2.reset_model();
      default: u_phy3.reset_model();
    endcase
  endtask

  task automatic phy_drop_rx_lock(input int p, input int cycles);
    case (p / 4)
      0: u_phy0.drop_rx_lock(p % 4, cycles);
      1: u_phy1.drop_rx_lock(p % 4, cycles);
      2: u_phy2.drop_rx_lock(p % 4, cycles);
      default: u_phy3.drop_rx_lock(p % 4, cycles);
    endcase
  endtask

  task automatic phy_keep_rx_lock(input bit on);
    u_phy0.keep_rx_lock(on);
    u_phy1.keep_rx_lock(on);
    u_phy2.keep_rx_lock(on);
    u_phy3.keep_rx_lock(on);
  endtask

  task automatic phy_set_rx_cut(input bit on);
    u_phy0.set_rx_cut(on);
    u_phy1.set_rx_cut(on);
    u_phy2.set_rx_cut(on);
    u_phy3.set_rx_cut(on);
  endtask

  // CONFIGURATION IN FORCE
  int  cur_rate = 0;
  int  cur_width = 16;
  bit  cur_rev = 0;
  int  next_rate = 0;
  int  next_width = 16;
  bit  next_rev = 0;
  int  link_width_reg = 16;               // bench copy of LINK
  bit  link_rev_reg = 0;
  logic [31:0] skp_reg = 32'h1720049C;    // bench copy of SKP

  function automatic int skp_interval_of(input logic [31:0] register, input int rate);
    int value;
    value = is_8b10b(rate) ? register[15:0] : register[31:16];
    return value < 32 ? 32 : value;
  endfunction

  function automatic int skp_interval(input int rate);
    return skp_interval_of(skp_reg, rate);
  endfunction

  function automatic logic [31:0] link_value(input int width, input bit rev);
    return {23'd0, rev, 5'd0, 3'($clog2(width))};
  endfunction

  // SAMPLED OUTPUTS
  logic         s_tx_ready;
  logic         s_rx_valid;
  logic [639:0] s_rx_data;
  logic [79:0]  s_rx_k;
  logic [79:0]  s_rx_os;
  logic [6:0]   s_rx_bytes;
  logic [6:0]   s_stall;
  logic         s_ctl_ready;
  logic         s_done;
  logic         s_link_up;
  logic [2:0]   s_rate_now;
  logic         s_core_rst_n;
  logic         s_core_held;              // sample follows an edge at which the core logic is in reset
  int           core_release_edges = 0;   // edges seen high since the last edge that saw core_rst_n low
  bit           core_held = 0;
  int           core_held_checks = 0;
  real          edge_time = 0.0;
  logic         prev_rx_hold = 0;
  logic [639:0] prev_rx_data;
  logic [6:0]   prev_rx_bytes;
  logic [79:0]  prev_rx_k;
  logic [79:0]  prev_rx_os;
  logic         prev_done = 0;

  // TX DRIVER STATE
  stream_gen tx_gen;
  int        tx_rate = 0;
  int        tx_width = 16;
  bit        tx_rev = 0;
  int        tx_seed_count = 0;
  symbol_t   beat_sym [5][16];
  bit        beat_skp [5];
  int        beat_count = 0;
  bit        beat_valid = 0;
  bit        tx_first_pending = 0;
  longint    tx_epoch_bytes = 0;          // bytes per lane since the epoch began
  bit        tx_skp_allowed [longint];    // epoch-relative positions that ll_tx_skp_ok permitted
  logic [31:0] tx_skp_from [longint];     // SKP register in force from each epoch position
  logic [31:0] tx_skp_early [longint];    // the same, with each write at its earliest position
  bit        tx_odd_mode = 0;
  bit        tx_random_count = 0;
  bit        tx_os_mix = 0;           // data blocks turned into ordered-set blocks lane by lane
  bit        ts_open = 0;             // every epoch opens with training sets after its EIEOS
  int        ts_open_ts1 = 2;         // TS1 and TS2 in that opening
  int        ts_open_ts2 = 2;
  int        ts_open_runs = 0;        // further runs of those TS1 that each end with an EIEOS
  int        rx_open_ts1 = 0;         // RX alone: TS1 and an EIEOS ahead of that opening, 0 for none
  int        tx_os_blocks = 0;
  bit        tx_switch_pending = 0;
  longint    request_cycle = -1;          // cycle whose edge took the last rate-change request
  real       request_time = 0.0;
  longint    tx_idle_cycle = -1;          // first cycle after the request with every lane in electrical idle
  real       tx_idle_time = 0.0;
  bit        tx_trunc_pending = 0;
  bit        tx_gap = 0;
  longint    tx_ready_low_count = 0;
  longint    tx_bytes_total = 0;

  // TX CHECKER STATE, BY PHYSICAL LANE
  tx_entry_t    exp_tx [16][$];
  tx_entry_t    old_tx [16][$];
  tx_boundary_t tx_bnd [16][$];
  bit           trunc [16];
  int           garbage [16];
  int           pad_left [16];
  longint       tx_pushed [16];
  longint       tx_consumed [16];
  longint       tx_popped [16];            // symbols taken from the partner, its stream index
  longint       epoch_base [16];
  bit           epoch_base_known [16];
  longint       tx_checked = 0;
  longint       tx_pad_seen = 0;

  // TX EPOCH END CHECK
  bit           end_check_pending = 0;
  bit           end_check_skp = 0;
  longint       end_at [16];
  bit           end_lane [16];
  longint       end_base [16];
  longint       end_bytes = 0;
  int           end_rate = 0;
  bit           end_allowed [longint];
  logic [31:0]  end_skp_from [longint];
  logic [31:0]  end_skp_early [longint];
  int           skp_checked = 0;

  // RX STATE
  stream_gen rx_gen;
  int        rx_rate = 0;
  int        rx_width = 16;
  bit        rx_rev = 0;
  bit        rx_run = 0;
  bit        rx_stop_req = 0;
  bit        rx_stop_late = 0;          // the partner keeps sending after a request is taken
  bit        rx_stop_quiet = 0;         // the partner ends its stream with no EIOS
  bit        rx_train = 0;              // the partner sends EIEOS back to back
  bit        rx_train_tag = 0;
  bit        rx_train_ts = 0;           // TS1 and TS2 go before each of those EIEOS
  int        rx_open_skp [16];          // 8b/10b: SKP symbols of a set right after the opening EIEOS, 0 for none
  int        rx_open_unlock = -1;       // pclk cycles from the opening without lock, -1 to keep it
  int        rx_os_skp [16][$];         // 8b/10b: SKP symbols of a set put ahead of each next ordered set, 0 for none
  int        rx_tag_skp_left = 0;       // rx_os_skp entries left on physical lane 0 when rx_train_tag was taken
  string     rx_open_search = "";       // names a start found from the data, which may follow a later set
  bit        rx_early_eieos = 0;        // the partner opens the new rate with phy_status, before TX restarts
  bit        rx_tag_eios = 0;
  bit        rx_stopped = 0;
  bit        rx_trunc_pending = 0;
  bit        rx_junk = 0;
  bit        rx_os_mix = 0;           // data blocks turned into ordered-set blocks lane by lane
  int        rx_os_blocks = 0;
  stream_gen junk_gen;
  longint    rx_sym_count = 0;
  rx_entry_t exp_rx [16][$];
  longint    rx_checked = 0;
  longint    rx_bytes_total = 0;
  int        rx_drop_allowed = 0;
  int        rx_drops_seen = 0;
  int        rx_skp_interval = 2048;
  int        rx_skp_len [16];
  int        rx_skew [16];
  int        rx_spare_lane = -1;        // lane left without SKP ordered sets, the rest get them from the bench
  int        rx_spare_blocks = 0;
  bit        rx_check_off = 0;
  bit        rx_count_skip = 0;         // beats taken by logical lane 0's count, bytes not compared

  // RX READY POLICY
  typedef enum int {READY_ON, READY_STALL_EXACT, READY_STALL_BEYOND, READY_SHORT_STALLS, READY_HOLD, READY_OFF} ready_mode_t;
  ready_mode_t ready_mode = READY_ON;
  int          stall_extra = 0;
  bit          stall_done = 0;
  int          stall_low_cycles = 0;
  int          short_low_left = 0;
  int          short_high_left = 0;
  longint      ready_hold_until = 0;      // READY_HOLD: low up to this cycle while the allowance lasts

  // LATENCY AND RESUME
  bit        lat_on = 0;
  bit        tag_out [16];
  real       lat_max = 0.0;
  real       lat_cfg_max = 0.0;
  int        lat_count = 0;
  bit        resume_pending = 0;
  real       resume_last = 0.0;
  real       resume_max = 0.0;
  bit        resume_measure = 0;
  bit        resume_bound = 0;          // valid data must resume within RESUME_LIMIT of the first EIEOS
  real       resume_bound_worst = 0.0;
  localparam real RESUME_LIMIT = 64.0;

  // RATE-CHANGE TRACE
  // With +rate_trace each rate change prints its steps as the ports show them, and the run ends with the
  // bytes of every finished epoch on each PIPE lane, counted where the bench queues and where it matches
  // them. scripts/rate_trace.py reads these lines.
  localparam int TRACE_SLOTS = 16;
  bit         trace_on = 0;
  int         trace_change = 0;
  bit         trace_active = 0;           // from a request taken to its ll_ctl_done
  bit         trace_resume_armed = 0;
  bit         trace_restart_seen = 0;
  int         trace_rx_epoch = 0;
  int         trace_tx_rate [TRACE_SLOTS];
  int         trace_rx_rate [TRACE_SLOTS];
  longint     trace_tx_sent [TRACE_SLOTS][16];
  longint     trace_tx_received [TRACE_SLOTS][16];
  longint     trace_rx_sent [TRACE_SLOTS][16];
  longint     trace_rx_received [TRACE_SLOTS][16];
  real        trace_last_beat = 0.0;
  real        trace_last_rx_beat = 0.0;
  bit         trace_armed [4];
  bit         trace_idle_seen [4];
  bit         trace_rate_seen [4];
  bit         trace_ok_seen [4];
  bit         trace_switch_seen [4];
  bit         trace_ack_seen [4];
  bit         trace_status_seen [4];
  bit         trace_ack_low_seen [4];
  logic [2:0] trace_rate_before [4];
  real        trace_last_word [4];
  real        trace_rise [4];
  real        trace_fall [4];
  bit         trace_fast [4];             // the last pclk pulse came from the undivided branch

  // Epochs past the last slot share it. Only runs with many resets get there.
  function automatic int trace_slot(input int epoch);
    return epoch < TRACE_SLOTS ? epoch : TRACE_SLOTS - 1;
  endfunction

  function automatic void trace_step(input string name, input real at, input int quad = -1);
    if (!trace_on) return;
    if (quad < 0) $display("TRACE step %0d %s %0.3f", trace_change, name, at);
    else $display("TRACE step %0d %s %0.3f quad %0d", trace_change, name, at, quad);
  endfunction

  function automatic void trace_request();
    if (!trace_on) return;
    trace_change++;
    trace_active = 1;
    trace_restart_seen = 0;
    for (int k = 0; k < 4; k++) begin
      trace_armed[k] = 1;
      trace_idle_seen[k] = 0;
      trace_rate_seen[k] = 0;
      trace_ok_seen[k] = 0;
      trace_switch_seen[k] = 0;
      trace_ack_seen[k] = 0;
      trace_status_seen[k] = 0;
      trace_ack_low_seen[k] = 0;
      trace_rate_before[k] = pipe_rate[k];
    end
    $display("TRACE change %0d from %0d to %0d at %0.3f", trace_change, cur_rate, next_rate, edge_time);
  endfunction

  function automatic void trace_done();
    if (!trace_active) return;
    trace_step("done", edge_time);
    trace_active = 0;
    for (int k = 0; k < 4; k++) trace_armed[k] = 0;
  endfunction

  function automatic void trace_resume(input real beat);
    real first;
    real last;
    if (!trace_resume_armed) return;
    trace_resume_armed = 0;
    first = 1.0e12;
    last = -1.0;
    for (int l = 0; l < rx_width; l++) begin
      real t;
      t = phy_rx_tag_time(physical_lane(l, rx_width, rx_rev));
      if (t > 0.0 && t < first) first = t;
      if (t > last) last = t;
    end
    if (last < 0.0) return;
    $display("TRACE resume %0d eieos %0.3f latest %0.3f beat %0.3f cycles %0.1f", trace_change, first, last, beat,
             (beat - first) / period_ns);
  endfunction

  function automatic void trace_bytes();
    int last;
    if (!trace_on) return;
    last = tx_seed_count < trace_rx_epoch ? tx_seed_count : trace_rx_epoch;
    for (int e = 1; e < last && e < TRACE_SLOTS - 1; e++)
      for (int p = 0; p < 16; p++)
        $display("TRACE bytes %0d rate %0d %0d lane %0d tx %0d %0d rx %0d %0d", e, trace_tx_rate[e], trace_rx_rate[e], p,
                 trace_tx_sent[e][p], trace_tx_received[e][p], trace_rx_sent[e][p], trace_rx_received[e][p]);
  endfunction

  // CONTROL HANDSHAKE
  int        ctl_taken_count = 0;
  int        done_count = 0;
  bit        in_change = 0;
  bit        tx_restarted = 0;          // ll_tx_ready has returned since the request was taken
  int        status_count [4];
  int        status_base [4];
  bit        status_due [4];            // the quad's rate moves in the change, so its PHY answers

  // THROUGHPUT WINDOW
  bit        meas_on = 0;
  longint    meas_cycles = 0;
  longint    meas_tx = 0;
  longint    meas_rx = 0;

  // IDLE AND PIPE CHECKS
  bit        idle_check_en = 0;
  int        tx_idle_seen = 0;

  // SKP WRITES
  // A write takes effect from the next beat that the top schedules. That can
  // be one taken up to four beats before the bus transfer began, so the write
  // is kept at both ends of that range and the check accepts either.
  function automatic void skp_reg_set(input logic [31:0] value, input longint early);
    skp_reg = value;
    if (early > tx_epoch_bytes) early = tx_epoch_bytes;
    early = early > 20 ? early - 20 : 0;
    tx_skp_from[tx_epoch_bytes] = value;
    tx_skp_early[early] = value;
  endfunction

  // TX BEAT
  // At 64 GT/s every beat is full while the link is up. The odd ending is
  // made there by trimming the beat offered with the request, the last one
  // that ll_tx_ready can take before the change.
  function automatic int tx_choose_count();
    if (tx_rate >= 5) return 5;
    if (tx_odd_mode) return (tx_epoch_bytes % 2 == 0) ? 5 : 4;
    if (tx_random_count) return $urandom_range(1, 5);
    return 5;
  endfunction

  function automatic void tx_trim_last_beat();
    if (!beat_valid || beat_count != 5) return;
    beat_count = 4;
    ll_tx_bytes = 7'(4 * tx_width);
    ll_tx_skp_ok[4] = 1'b0;
  endfunction

  // Ordered-set blocks normally start on every lane together, which hides a
  // lane whose os flag comes from the wrong logical lane. Here every other
  // logical lane turns its data block into an ordered-set block, alternating
  // from block to block, so lanes l and 15 - l always differ. First bytes
  // that name SKP, EIEOS or EIOS are left alone, because those sets act on
  // the stream, and so are those of TS1 and TS2, whose symbols 1 to 15 are
  // scrambled.
  function automatic void tx_mix_os(ref lanes_t lanes);
    if (is_8b10b(tx_rate) || !lanes[0].k) return;
    tx_os_blocks++;
    for (int l = 0; l < tx_width; l++)
      if (!lanes[l].os && (l + tx_os_blocks) % 2 == 1 && !(lanes[l].data inside {BLOCK_SKP, BLOCK_EIEOS, BLOCK_EIOS, BLOCK_TS1, BLOCK_TS2}))
        lanes[l].os = 1'b1;
  endfunction

  // TX DC BALANCE SWING
  // Ten TS1 sets after an EIEOS whose symbols 1 to 13 leave the scrambler as FFh in the first five sets and
  // as 00h in the last five. Each lane's bytes are the wanted output XOR its own scrambling stream, which
  // starts at the lane's seed after the EIEOS.
  int             swing_sets = 0;         // sets still to shape, 0 when off
  int             swing_pos = 0;
  scrambler_model swing_scrambler [16];

  function automatic void tx_swing_symbol(ref lanes_t lanes);
    if (swing_pos == 0 && swing_sets == 10) begin
      if (!(lanes[0].k && lanes[0].os && lanes[0].data == BLOCK_TS1)) return;
      for (int l = 0; l < tx_width; l++) swing_scrambler[l] = new(tx_rate, l);
    end
    for (int l = 0; l < tx_width; l++) begin
      symbol_t key;
      key = swing_scrambler[l].step(swing_pos == 0 ? lanes[l] : sym(8'h00, 1'b0, 1'b0), 1'b0);
      if (swing_pos >= 1 && swing_pos <= 13) lanes[l].data = key.data ^ (swing_sets > 5 ? 8'hFF : 8'h00);
    end
    swing_pos++;
    if (swing_pos == 16) begin
      swing_pos = 0;
      swing_sets--;
    end
  endfunction

  function automatic void tx_make_beat();
    lanes_t lanes;
    int c;
    c = tx_choose_count();
    for (int b = 0; b < 20; b++) ll_tx_data[32*b +: 32] = $urandom;
    for (int b = 0; b < 80; b++) begin
      ll_tx_k[b] = $urandom_range(1);
      ll_tx_os[b] = $urandom_range(1);
    end
    ll_tx_skp_ok = '0;
    for (int j = 0; j < c; j++) begin
      tx_gen.next_symbol_time(lanes);
      if (tx_os_mix) tx_mix_os(lanes);
      if (swing_sets > 0) tx_swing_symbol(lanes);
      beat_skp[j] = tx_gen.skp_ok();
      ll_tx_skp_ok[j] = beat_skp[j];
      for (int l = 0; l < 16; l++) beat_sym[j][l] = lanes[l];
      for (int l = 0; l < tx_width; l++) begin
        ll_tx_data[8*(j*tx_width+l) +: 8] = lanes[l].data;
        ll_tx_k[j*tx_width+l] = lanes[l].k;
        ll_tx_os[j*tx_width+l] = lanes[l].os;
      end
    end
    ll_tx_bytes = 7'(c * tx_width);
    beat_count = c;
    beat_valid = 1;
  endfunction

  function automatic void tx_taken();
    int p;
    if (tx_first_pending && in_change)
      for (int k = 0; k < 4; k++)
        if (status_due[k] && status_count[k] == status_base[k]) begin
          fail("TX beat taken after the rate-change request and before the quads changed rate");
          break;
        end
    for (int j = 0; j < beat_count; j++) begin
      if (beat_skp[j]) tx_skp_allowed[tx_epoch_bytes + j] = 1;
      for (int l = 0; l < tx_width; l++) begin
        p = physical_lane(l, tx_width, tx_rev);
        exp_tx[p].push_back('{s: beat_sym[j][l], first: tx_first_pending && j == 0, epoch: tx_seed_count});
        tx_pushed[p]++;
        trace_tx_sent[trace_slot(tx_seed_count)][p]++;
      end
    end
    tx_first_pending = 0;
    trace_last_beat = edge_time;
    tx_epoch_bytes += beat_count;
    tx_bytes_total += beat_count * tx_width;
    if (meas_on) meas_tx += beat_count * tx_width;
    beat_valid = 0;
  endfunction

  // TRAINING SETS
  // TS1, TS1, TS2, TS2 and, at 128b/130b and in flit mode, SDS follow the
  // EIEOS that opens an epoch. Counted from the EIEOS, symbols 14 and 15 of
  // these four sets are scrambled into no DC-balance value on any lane, so
  // a receiver that passes those values plain descrambles them all.
  function automatic void open_with_training(input stream_gen gen, input int rate);
    repeat (ts_open_runs) begin
      for (int n = 0; n < ts_open_ts1; n++) gen.os_block(ts1(rate));
      gen.os_block(eieos(rate));
    end
    for (int n = 0; n < ts_open_ts1; n++) gen.os_block(ts1(rate));
    for (int n = 0; n < ts_open_ts2; n++) gen.os_block(ts2(rate));
    if (!is_8b10b(rate)) gen.os_block(sds(rate));
  endfunction

  // TX EPOCHS
  // A rate change ends an epoch with padding to a whole PIPE word. A reset
  // or a TX restart truncates it, and the checker then accepts a prefix of
  // the old stream followed by the new stream from its EIEOS.
  function automatic void tx_new_epoch(input bit truncate, input int rate, input int width, input bit rev);
    symbol_t os[$];
    int pb;
    pb = pipe_bytes(tx_rate);

    // A request held through a change is taken once TX restarts, before
    // ll_ctl_done, so the epoch that ended at that change is judged here
    // before it is replaced.
    if (!truncate && end_check_pending) tx_end_check();

    if (!truncate) begin
      end_check_pending = 1;
      end_check_skp = 1;
      end_bytes = tx_epoch_bytes;
      end_rate = tx_rate;
      end_allowed = tx_skp_allowed;
      end_skp_from = tx_skp_from;
      end_skp_early = tx_skp_early;
      for (int p = 0; p < 16; p++) begin
        end_lane[p] = lane_active(p, tx_width, tx_rev);
        end_at[p] = tx_pushed[p];
        end_base[p] = epoch_base[p];
        if (end_lane[p] && !epoch_base_known[p]) end_check_skp = 0;
        if (end_lane[p]) tx_bnd[p].push_back('{at: tx_pushed[p], pad: int'((pb - tx_epoch_bytes % pb) % pb)});
      end
    end else begin
      end_check_pending = 0;
      for (int p = 0; p < 16; p++) begin
        foreach (exp_tx[p][i]) old_tx[p].push_back(exp_tx[p][i]);
        exp_tx[p].delete();
        tx_bnd[p].delete();
        if (old_tx[p].size() > 0 || pad_left[p] > 0) trunc[p] = 1;
        pad_left[p] = 0;
        tx_pushed[p] = 0;
        tx_consumed[p] = 0;
        garbage[p] = 0;
      end
    end
    for (int p = 0; p < 16; p++) epoch_base_known[p] = 0;
    tx_rate = rate;
    tx_width = width;
    tx_rev = rev;
    tx_seed_count++;
    trace_tx_rate[trace_slot(tx_seed_count)] = rate;
    tx_gen = new(rate, width, seed * 1000 + tx_seed_count);
    os = eieos(rate);
    tx_gen.os_block(os);
    if (ts_open) open_with_training(tx_gen, rate);
    tx_epoch_bytes = 0;
    tx_skp_allowed.delete();
    tx_skp_from.delete();
    tx_skp_from[0] = skp_reg;
    tx_skp_early.delete();
    tx_skp_early[0] = skp_reg;
    tx_first_pending = 1;
    beat_valid = 0;
  endfunction

  // TX CHECKER
  function automatic bit same_symbol(input symbol_t a, input symbol_t b);
    return a.data === b.data && a.k === b.k && a.os === b.os;
  endfunction

  function automatic void tx_check_symbol(input int p, input symbol_t s);
    tx_entry_t e;
    longint index;
    index = tx_popped[p];
    tx_popped[p]++;
    if (pad_left[p] > 0) begin
      pad_left[p]--;
      tx_pad_seen++;
      return;
    end
    if (tx_bnd[p].size() > 0 && tx_bnd[p][0].at == tx_consumed[p]) begin
      int pad;
      pad = tx_bnd[p][0].pad;
      void'(tx_bnd[p].pop_front());
      if (pad > 0) begin
        pad_left[p] = pad - 1;
        tx_pad_seen++;
        return;
      end
    end
    if (trunc[p]) begin
      if (old_tx[p].size() > 0 && same_symbol(s, old_tx[p][0].s)) begin
        void'(old_tx[p].pop_front());
        return;
      end
      if (exp_tx[p].size() > 0 && exp_tx[p][0].first && same_symbol(s, exp_tx[p][0].s)) begin
        trunc[p] = 0;
        old_tx[p].delete();
      end else begin
        garbage[p]++;
        if (garbage[p] > TRUNC_LIMIT)
          fail($sformatf("TX lane %0d: no return to the stream within %0d bytes after a reset or restart", p, TRUNC_LIMIT));
        return;
      end
    end
    if (exp_tx[p].size() == 0) begin
      fail($sformatf("TX lane %0d: unexpected symbol %02h k %b os %b at stream index %0d", p, s.data, s.k, s.os, index));
      return;
    end
    e = exp_tx[p].pop_front();
    tx_consumed[p]++;
    if (e.first) begin
      epoch_base[p] = index;
      epoch_base_known[p] = 1;
    end
    if (!same_symbol(s, e.s))
      fail($sformatf("TX lane %0d byte %0d of the epoch: got %02h k %b os %b, expected %02h k %b os %b",
                     p, tx_consumed[p] - 1, s.data, s.k, s.os, e.s.data, e.s.k, e.s.os));
    else
      trace_tx_received[trace_slot(e.epoch)][p]++;
    tx_checked++;
  endfunction

  function automatic void tx_pop_all();
    symbol_t s;
    for (int p = 0; p < 16; p++)
      while (phy_pop_tx(p, s)) tx_check_symbol(p, s);
  endfunction

  // TX SKP POSITIONS OF A FINISHED EPOCH
  // Every lane must carry its SKP ordered sets at the same stream positions,
  // each at a position that ll_tx_skp_ok permitted, spaced by the interval
  // in force there. The position where a SKP write took effect is known only
  // to a range, so the early check takes the shorter and the late check the
  // longer interval that may have been in force.
  function automatic int end_interval_at(input longint position, input bit early = 0);
    logic [31:0] value;
    value = end_skp_from[0];
    if (early) begin
      foreach (end_skp_early[at])
        if (at <= position) value = end_skp_early[at];
    end else begin
      foreach (end_skp_from[at])
        if (at <= position) value = end_skp_from[at];
    end
    return skp_interval_of(value, end_rate);
  endfunction

  function automatic int end_interval_bound(input longint position, input bit longest);
    int bound;
    bound = end_interval_at(position);
    for (int e = 0; e < 2; e++)
      for (int d = -5; d <= 5; d += 10) begin
        int value;
        value = end_interval_at(position + d, e != 0);
        if (longest ? value > bound : value < bound) bound = value;
      end
    return bound;
  endfunction

  function automatic bit end_skp_due(input longint position, input longint last);
    return end_allowed.exists(position) && position - last >= end_interval_bound(position, 1) + 5;
  endfunction

  function automatic void tx_check_skp_epoch();
    longint ref_list[$];
    longint list[$];
    int ref_lane;
    int interval;
    longint last;
    ref_lane = -1;
    for (int p = 0; p < 16; p++) begin
      if (!end_lane[p]) continue;
      list.delete();
      for (int n = 0; n < phy_tx_skp_count(p); n++) begin
        longint index;
        index = phy_tx_skp_index(p, n);
        if (index > end_base[p] && index < end_base[p] + end_bytes) list.push_back(index - end_base[p]);
      end
      if (ref_lane < 0) begin
        ref_lane = p;
        ref_list = list;
      end else if (list.size() != ref_list.size()) begin
        fail($sformatf("TX SKP: lane %0d has %0d ordered sets in the epoch, lane %0d has %0d", p, list.size(), ref_lane, ref_list.size()));
        return;
      end else begin
        foreach (list[i])
          if (list[i] != ref_list[i]) begin
            fail($sformatf("TX SKP %0d: lane %0d at position %0d, lane %0d at %0d", i, p, list[i], ref_lane, ref_list[i]));
            return;
          end
      end
    end
    if (ref_lane < 0) return;
    last = 0;
    foreach (ref_list[i]) begin
      longint position;
      position = ref_list[i];
      if (!end_allowed.exists(position))
        fail($sformatf("TX SKP at epoch position %0d where ll_tx_skp_ok did not permit one", position));
      interval = end_interval_bound(position, 0);
      if (position - last < interval - 5)
        fail($sformatf("TX SKP at position %0d only %0d symbols after the previous one, interval %0d", position, position - last, interval));
      for (longint q = last + 1; q < position; q++)
        if (end_skp_due(q, last)) begin
          fail($sformatf("TX SKP late: permitted at %0d, inserted at %0d, interval %0d", q, position, end_interval_at(q)));
          break;
        end
      last = position;
      skp_checked++;
    end
    for (longint q = last + 1; q < end_bytes - 16; q++)
      if (end_skp_due(q, last)) begin
        fail($sformatf("TX SKP missing: permitted at %0d after the one at %0d, interval %0d, epoch of %0d bytes", q, last, end_interval_at(q), end_bytes));
        break;
      end
  endfunction

  function automatic void tx_end_check();
    if (!end_check_pending) return;
    end_check_pending = 0;
    for (int p = 0; p < 16; p++) begin
      if (!end_lane[p]) continue;
      if (tx_consumed[p] < end_at[p] && !trunc[p])
        fail($sformatf("TX lane %0d: %0d bytes taken before the rate change never reached the pins", p, end_at[p] - tx_consumed[p]));
      if (tx_bnd[p].size() > 0 && tx_bnd[p][0].at == end_at[p] && tx_bnd[p][0].pad > 0)
        fail($sformatf("TX lane %0d: %0d bytes of padding to a whole PIPE word missing before the change", p, tx_bnd[p][0].pad));
      if (pad_left[p] > 0)
        fail($sformatf("TX lane %0d: %0d bytes of padding missing before the change", p, pad_left[p]));
    end
    if (end_check_skp) tx_check_skp_epoch();
  endfunction

  // RX STREAM
  function automatic int rx_skp_length(input int p, input int rate);
    int length;
    length = rx_skp_len[p];
    if (is_8b10b(rate)) return (length >= 1 && length <= 5) ? length : 3;
    if (rate >= 5) return (length == 8 || length == 16 || length == 24) ? length : 16;
    return (length >= 8 && length <= 24 && length % pipe_bytes(rate) == 0) ? length : 16;
  endfunction

  task automatic rx_configure(input int rate, input int width, input bit rev);
    for (int p = 0; p < 16; p++) begin
      phy_set_lane(p, logical_lane(p, width, rev), lane_active(p, width, rev) || rx_junk);
      phy_set_rx_skew(p, rx_skew[p]);
    end
    for (int k = 0; k < 4; k++)
      phy_set_rx_skp(k, rx_skp_interval, rx_skp_length(4*k, rate), rx_skp_length(4*k+1, rate),
                     rx_skp_length(4*k+2, rate), rx_skp_length(4*k+3, rate));
  endtask

  task automatic start_rx_epoch(input int rate, input int width, input bit rev, input bit truncated,
                                input bit no_eieos = 0);
    symbol_t os[$];
    if (!truncated)
      for (int l = 0; l < 16; l++)
        if (exp_rx[l].size() != 0)
          fail($sformatf("RX logical lane %0d: %0d bytes sent before the change were never delivered", l, exp_rx[l].size()));
    if (!truncated && trace_active) trace_step("rx_drain", trace_last_rx_beat);
    trace_rx_epoch++;
    trace_rx_rate[trace_slot(trace_rx_epoch)] = rate;
    trace_resume_armed = trace_active;
    for (int l = 0; l < 16; l++) exp_rx[l].delete();
    for (int p = 0; p < 16; p++) tag_out[p] = 0;
    rx_rate = rate;
    rx_width = width;
    rx_rev = rev;
    rx_configure(rate, width, rev);
    rx_gen = new(rate, width, seed * 2000 + tx_seed_count * 7 + rate);
    if (rx_junk) junk_gen = new(rate, 16, seed * 3000 + tx_seed_count);
    if (no_eieos) begin
      for (int n = 0; n < 16; n++) rx_gen.os_block(n < 8 ? ts1(rate) : ts2(rate));
      sync_start("start on TS1 and TS2 without EIEOS");
    end else begin
      os = eieos(rate);
      for (int l = 0; l < width; l++) begin
        int p;
        p = physical_lane(l, width, rev);
        if (rx_open_unlock >= 0) phy_drop_rx_lock(p, rx_open_unlock);
        phy_tag_rx(p);
        foreach (os[i]) phy_push_rx(p, os[i]);
        // A PHY's elastic buffer starts at lock, so a SKP set that ends before lock returns keeps the
        // partner's three SKP.
        if (rx_open_skp[p] > 0 && is_8b10b(rate)) begin
          phy_push_rx(p, sym(COM, 1'b1, 1'b0));
          repeat (rx_open_unlock >= (rate == 0 ? 2 : 1) * (os.size() + 1) ? 3 : rx_open_skp[p])
            phy_push_rx(p, sym(SKP, 1'b1, 1'b0));
        end
      end
      if (rx_open_ts1 > 0) begin
        for (int n = 0; n < rx_open_ts1; n++) rx_gen.os_block(ts1(rate));
        rx_gen.os_block(eieos(rate));
      end
      if (ts_open) open_with_training(rx_gen, rate);
      if (rx_open_search != "") sync_start(rx_open_search);
    end
    resume_pending = 1;
    rx_sym_count = 0;
    rx_stop_req = 0;
    rx_stopped = 0;
    rx_run = 1;
  endtask

  // EARLY OPENING AT 128B/130B
  // The partner's first EIEOS at the new rate is queued once its PHY has agreed to the change, and the PHY
  // sends it with phy_status, ahead of the TX restart. The 32 TS1 of training follow. Its next EIEOS opens
  // the epoch that the bench checks, so the lanes must align there.
  task automatic rx_push_early(input int rate, input int width, input bit rev);
    symbol_t os[$];
    os = eieos(rate);
    repeat (32) os = {os, ts1(rate)};
    rx_configure(rate, width, rev);
    for (int l = 0; l < width; l++) begin
      int p;
      p = physical_lane(l, width, rev);
      phy_tag_rx(p);
      foreach (os[i]) phy_push_rx(p, os[i]);
    end
  endtask

  task automatic rx_push_eios();
    symbol_t os[$];
    os = eios(rx_rate);
    for (int l = 0; l < rx_width; l++) begin
      int p;
      p = physical_lane(l, rx_width, rx_rev);
      if (rx_tag_eios) phy_tag_rx(p);
      foreach (os[i]) begin
        phy_push_rx(p, os[i]);
        exp_rx[l].push_back('{s: os[i], tag: 0, epoch: trace_rx_epoch});
        trace_rx_sent[trace_slot(trace_rx_epoch)][p]++;
      end
    end
  endtask

  task automatic rx_push_skp(input int p);
    symbol_t os[$];
    os = skp_os(rx_rate, 16);
    foreach (os[i]) phy_push_rx(p, os[i]);
  endtask

  // The lane with the longest SKP ordered sets drains slowest, so the lead is
  // kept on the fullest active lane. Topping up by any other lane lets that
  // one's queue, and with it the skew between lanes, grow without bound.
  function automatic int rx_pending_most();
    int most;
    most = 0;
    for (int p = 0; p < 16; p++)
      if (lane_active(p, rx_width, rx_rev) && phy_rx_pending(p) > most) most = phy_rx_pending(p);
    return most;
  endfunction

  // The same mix on RX. An ordered-set block passes the descrambler plain
  // but advances its LFSR, and since blocks are 16 bytes its end falls at
  // every byte of a lane word in turn.
  function automatic void rx_mix_os(ref lanes_t lanes);
    if (is_8b10b(rx_rate) || !lanes[0].k) return;
    rx_os_blocks++;
    for (int l = 0; l < rx_width; l++)
      if (!lanes[l].os && (l + rx_os_blocks) % 2 == 1 && !(lanes[l].data inside {BLOCK_SKP, BLOCK_EIEOS, BLOCK_EIOS, BLOCK_TS1, BLOCK_TS2}))
        lanes[l].os = 1'b1;
  endfunction

  task automatic rx_topup();
    lanes_t lanes;
    lanes_t junk;
    int iterations;
    if (!rx_run) return;
    iterations = 0;
    while ((rx_spare_lane >= 0 ? phy_rx_pending(rx_spare_lane) : rx_pending_most()) < RX_AHEAD && iterations < 16) begin
      iterations++;
      if (rx_train && !rx_gen.os_pending()) begin
        if (rx_train_ts) begin
          rx_gen.os_block(ts1(rx_rate));
          rx_gen.os_block(ts2(rx_rate));
        end
        rx_gen.os_block(eieos(rx_rate));
      end
      rx_gen.next_symbol_time(lanes);
      if (is_8b10b(rx_rate) && lanes[0].k && lanes[0].data == COM)
        for (int p = 0; p < 16; p++)
          if (lane_active(p, rx_width, rx_rev) && rx_os_skp[p].size() > 0) begin
            int length;
            length = rx_os_skp[p].pop_front();
            if (length > 0) phy_push_rx(p, sym(COM, 1'b1, 1'b0));
            repeat (length) phy_push_rx(p, sym(SKP, 1'b1, 1'b0));
          end
      if (rx_train_tag && lanes[0].k && (lanes[0].data == COM || lanes[0].os)) begin
        phy_tag_rx(physical_lane(0, rx_width, rx_rev));
        rx_train_tag = 0;
        rx_tag_skp_left = rx_os_skp[0].size();
      end
      if (rx_os_mix) rx_mix_os(lanes);
      if (rx_spare_lane >= 0 && lanes[0].k) rx_spare_blocks++;
      if (rx_stop_req && rx_gen.skp_ok()) begin
        if (!rx_stop_quiet) rx_push_eios();
        rx_run = 0;
        rx_stopped = 1;
        return;
      end
      if (rx_junk) junk_gen.next_symbol_time(junk);
      for (int p = 0; p < 16; p++) begin
        if (lane_active(p, rx_width, rx_rev)) begin
          int l;
          bit tag;
          l = logical_lane(p, rx_width, rx_rev);
          tag = 0;
          if (lat_on && !resume_pending && !tag_out[p]) begin
            if (rx_sym_count % 16 == 15) tag = $urandom_range(1);
            else tag = ($urandom_range(7) == 0);
          end
          if (tag) begin
            phy_tag_rx(p);
            tag_out[p] = 1;
          end
          if (rx_spare_lane >= 0 && p != rx_spare_lane && lanes[l].k && rx_spare_blocks % 125 == 0) rx_push_skp(p);
          phy_push_rx(p, lanes[l]);
          exp_rx[l].push_back('{s: lanes[l], tag: tag, epoch: trace_rx_epoch});
          trace_rx_sent[trace_slot(trace_rx_epoch)][p]++;
        end else if (rx_junk) begin
          phy_push_rx(p, junk[p]);
        end
      end
      rx_sym_count++;
    end
  endtask

  // RX START FOUND FROM THE DATA
  // Where the link may take up the partner's stream at any point, as after
  // a core reset with the partner sending or at a start without EIEOS, the
  // first beats are matched against every position of the lanes' queues.
  // Every lane must start at the same position of its stream. The search
  // ends once a single position is left.
  localparam int SYNC_LIMIT = 600;        // bytes a lane without a single start

  bit      rx_sync = 0;
  string   sync_what = "";
  symbol_t sync_seen [16][$];
  int      sync_at [$];

  function automatic void sync_start(input string what);
    sync_what = what;
    rx_sync = 1;
    sync_at.delete();
    for (int l = 0; l < 16; l++) sync_seen[l].delete();
  endfunction

  function automatic bit sync_lane_fits(input int l, input int at, input int from);
    if (exp_rx[l].size() < at + sync_seen[l].size()) return 0;
    for (int i = from; i < sync_seen[l].size(); i++)
      if (!same_symbol(sync_seen[l][i], exp_rx[l][at + i].s)) return 0;
    return 1;
  endfunction

  function automatic bit sync_fits(input int at, input int from);
    for (int l = 0; l < rx_width; l++)
      if (!sync_lane_fits(l, at, from)) return 0;
    return 1;
  endfunction

  // Each lane's own first fitting position, for the failure message
  function automatic string sync_lanes();
    string text;
    text = "";
    for (int l = 0; l < rx_width; l++) begin
      int found;
      found = -1;
      for (int at = 0; at + sync_seen[l].size() <= exp_rx[l].size() && found < 0; at++)
        if (sync_lane_fits(l, at, 0)) found = at;
      text = {text, $sformatf(" %0d", found)};
    end
    return text;
  endfunction

  function automatic void rx_sync_beat(input int c);
    int from;
    int keep [$];
    from = sync_seen[0].size();
    for (int j = 0; j < c; j++)
      for (int l = 0; l < rx_width; l++) begin
        int b;
        b = j * rx_width + l;
        sync_seen[l].push_back('{data: s_rx_data[8*b +: 8], k: s_rx_k[b], os: s_rx_os[b]});
      end
    if (from == 0) begin
      for (int at = 0; at + c <= exp_rx[0].size(); at++)
        if (sync_fits(at, 0)) keep.push_back(at);
    end else begin
      foreach (sync_at[i])
        if (sync_fits(sync_at[i], from)) keep.push_back(sync_at[i]);
    end
    sync_at = keep;
    if (sync_at.size() == 0) begin
      fail($sformatf("%s: RX lanes start at different positions of the partner's stream, first fit of logical lanes 0 to %0d after %0d bytes each:%s",
                     sync_what, rx_width - 1, sync_seen[0].size(), sync_lanes()));
      rx_sync = 0;
      return;
    end
    if (sync_at.size() == 1) begin
      for (int l = 0; l < rx_width; l++)
        repeat (sync_at[0] + sync_seen[l].size()) void'(exp_rx[l].pop_front());
      rx_checked += sync_seen[0].size() * rx_width;
      rx_sync = 0;
      return;
    end
    if (sync_seen[0].size() > SYNC_LIMIT) begin
      fail($sformatf("%s: %0d positions of the partner's stream still fit the RX start after %0d bytes on each lane",
                     sync_what, sync_at.size(), sync_seen[0].size()));
      rx_sync = 0;
    end
  endfunction

  // RX CHECKER
  function automatic bit rx_beat_matches(input int c, input int skip);
    for (int j = 0; j < c; j++)
      for (int l = 0; l < rx_width; l++) begin
        int b;
        symbol_t got;
        b = j * rx_width + l;
        if (exp_rx[l].size() <= j + skip) return 0;
        got = '{data: s_rx_data[8*b +: 8], k: s_rx_k[b], os: s_rx_os[b]};
        if (!same_symbol(got, exp_rx[l][j + skip].s)) return 0;
      end
    return 1;
  endfunction

  function automatic void rx_check_beat();
    int c;
    int bytes;
    int skip;
    bytes = s_rx_bytes;
    if (bytes == 0 || bytes % rx_width != 0 || bytes / rx_width > 5) begin
      fail($sformatf("RX beat of %0d bytes on a x%0d link", bytes, rx_width));
      return;
    end
    c = bytes / rx_width;
    if (rx_count_skip) begin
      for (int l = 0; l < rx_width; l++)
        repeat (c) if (exp_rx[l].size() > 0) begin
          if (exp_rx[l][0].tag) tag_out[physical_lane(l, rx_width, rx_rev)] = 0;
          void'(exp_rx[l].pop_front());
        end
      return;
    end
    for (int b = bytes; b < 80; b++)
      if (s_rx_data[8*b +: 8] !== 8'h00 || s_rx_k[b] !== 1'b0 || s_rx_os[b] !== 1'b0) begin
        fail($sformatf("RX byte %0d above the %0d bytes of the beat is not zero", b, bytes));
        break;
      end
    if (rx_sync) begin
      rx_sync_beat(c);
      rx_bytes_total += bytes;
      return;
    end
    skip = 0;
    if (!rx_beat_matches(c, 0) && rx_drop_allowed > 0) begin
      for (int d = 1; d <= 10; d++)
        if (rx_beat_matches(c, d)) begin
          skip = d;
          break;
        end
      if (skip > 0) begin
        rx_drop_allowed--;
        rx_drops_seen++;
        $display("NOTE %0t: RX dropped %0d bytes on every one of %0d lanes", $realtime, skip, rx_width);
        for (int l = 0; l < rx_width; l++)
          repeat (skip) begin
            if (exp_rx[l][0].tag) tag_out[physical_lane(l, rx_width, rx_rev)] = 0;
            void'(exp_rx[l].pop_front());
          end
      end
    end
    for (int j = 0; j < c; j++)
      for (int l = 0; l < rx_width; l++) begin
        int b;
        symbol_t got;
        rx_entry_t e;
        b = j * rx_width + l;
        got = '{data: s_rx_data[8*b +: 8], k: s_rx_k[b], os: s_rx_os[b]};
        if (exp_rx[l].size() == 0) begin
          fail($sformatf("RX logical lane %0d: unexpected byte %02h k %b os %b (beat byte %0d)", l, got.data, got.k, got.os, b));
          return;
        end
        e = exp_rx[l].pop_front();
        if (!same_symbol(got, e.s)) begin
          fail($sformatf("RX logical lane %0d beat byte %0d: got %02h k %b os %b, expected %02h k %b os %b",
                         l, b, got.data, got.k, got.os, e.s.data, e.s.k, e.s.os));
          return;
        end
        if (e.tag) begin
          int p;
          real latency;
          p = physical_lane(l, rx_width, rx_rev);
          latency = (edge_time - phy_rx_tag_time(p)) / period_ns;
          if (latency > lat_max) lat_max = latency;
          if (latency > lat_cfg_max) lat_cfg_max = latency;
          lat_count++;
          tag_out[p] = 0;
        end
        trace_rx_received[trace_slot(e.epoch)][physical_lane(l, rx_width, rx_rev)]++;
        rx_checked++;
      end
    rx_bytes_total += bytes;
    trace_last_rx_beat = edge_time;
    if (meas_on) meas_rx += bytes;
  endfunction

  // RATE CHANGE REQUEST TAKEN
  function automatic void on_request_taken();
    ctl_taken_count++;
    request_cycle = cycle;
    request_time = edge_time;
    next_rate = (ll_ctl_rate > 3'd5) ? 5 : int'(ll_ctl_rate);
    next_width = link_width_reg;
    next_rev = link_rev_reg;
    tx_switch_pending = 1;
    if (rx_run && !rx_stop_req && !rx_stop_late) rx_stop_req = 1;
    idle_check_en = 0;
    in_change = 1;
    tx_restarted = 0;
    tx_idle_cycle = -1;
    for (int k = 0; k < 4; k++) begin
      status_base[k] = status_count[k];
      status_due[k] = (pipe_rate[k] > 3'd5 ? 5 : int'(pipe_rate[k])) != next_rate;
    end
    trace_request();
  endfunction

  // RX READY
  function automatic logic rx_ready_next();
    case (ready_mode)
      READY_STALL_EXACT: begin
        if (stall_done) return 1;
        if (ll_rx_stall_left > 0) begin
          stall_low_cycles++;
          return 0;
        end
        stall_done = 1;
        return 1;
      end
      READY_STALL_BEYOND: begin
        if (stall_done) return 1;
        if (ll_rx_stall_left > 0) begin
          stall_low_cycles++;
          return 0;
        end
        if (stall_extra > 0) begin
          stall_extra--;
          stall_low_cycles++;
          return 0;
        end
        stall_done = 1;
        return 1;
      end
      READY_SHORT_STALLS: begin
        if (ll_rx_stall_left == 0) begin
          short_low_left = 0;
          return 1;
        end
        if (short_low_left > 0) begin
          short_low_left--;
          if (short_low_left == 0) short_high_left = $urandom_range(1, 4);
          return 0;
        end
        if (short_high_left > 0) begin
          short_high_left--;
          return 1;
        end
        short_low_left = $urandom_range(1, 8);
        return 1;
      end
      READY_HOLD: return !(ll_rx_stall_left > 0 && cycle < ready_hold_until);
      READY_OFF: return 0;
      default: return 1;
    endcase
  endfunction

  // CORE CYCLE
  task automatic bench_cycle();
    if (s_core_held) begin
      core_held_checks++;
      if (s_tx_ready !== 1'b0 || s_ctl_ready !== 1'b0 || s_rx_valid !== 1'b0)
        fail($sformatf("core reset in force but ll_tx_ready %b ll_ctl_ready %b ll_rx_valid %b (core_rst_n %b)",
                       s_tx_ready, s_ctl_ready, s_rx_valid, s_core_rst_n));
    end

    // control
    if (s_done) begin
      if (prev_done) fail("ll_ctl_done high for more than one cycle");
      done_count++;
      in_change = 0;
      trace_done();
    end
    prev_done = s_done;
    if (in_change && s_tx_ready && cycle > request_cycle) tx_restarted = 1;
    if (in_change && s_ctl_ready && !tx_restarted)
      fail("ll_ctl_ready high during a rate change, before TX restarted");
    if (tx_switch_pending && !s_tx_ready) begin
      if (trace_active) trace_step("tx_end", trace_last_beat);
      tx_switch_pending = 0;
      tx_new_epoch(tx_trunc_pending, next_rate, next_width, next_rev);
      tx_trunc_pending = 0;
    end
    if (ll_ctl_valid && s_ctl_ready && s_core_rst_n) on_request_taken();

    // tx
    if (!s_tx_ready) tx_ready_low_count++;
    if (tx_switch_pending && cycle > request_cycle && ll_tx_valid && s_tx_ready && s_core_rst_n)
      fail($sformatf("TX beat taken at cycle %0d, after the edge of cycle %0d that took the rate-change request",
                     cycle, request_cycle));
    if (ll_tx_valid && s_tx_ready && beat_valid && s_core_rst_n) tx_taken();

    // rx
    if (prev_rx_hold) begin
      if (!s_rx_valid || s_rx_data !== prev_rx_data || s_rx_bytes !== prev_rx_bytes || s_rx_k !== prev_rx_k || s_rx_os !== prev_rx_os)
        if (s_core_rst_n)
          fail("ll_rx beat changed or withdrawn before it was taken");
    end
    prev_rx_hold = s_rx_valid && !ll_rx_ready;
    prev_rx_data = s_rx_data;
    prev_rx_bytes = s_rx_bytes;
    prev_rx_k = s_rx_k;
    prev_rx_os = s_rx_os;
    if (s_rx_valid && resume_pending) begin
      real first;
      first = 1.0e12;
      for (int l = 0; l < rx_width; l++) begin
        real t;
        t = phy_rx_tag_time(physical_lane(l, rx_width, rx_rev));
        if (t > 0.0 && t < first) first = t;
      end
      resume_pending = 0;
      trace_resume(edge_time);
      if (first < 1.0e12) begin
        resume_last = (edge_time - first) / period_ns;
        if (resume_measure && resume_last > resume_max) resume_max = resume_last;
        if (resume_bound && resume_last > resume_bound_worst) resume_bound_worst = resume_last;
        if (resume_bound && resume_last > RESUME_LIMIT)
          fail($sformatf("valid RX data resumed %0.1f cycles after the first EIEOS at rate %0d reached the pins, limit %0.0f",
                         resume_last, rx_rate, RESUME_LIMIT));
      end
    end
    if (s_rx_valid && ll_rx_ready && !rx_check_off) rx_check_beat();

    if (meas_on) meas_cycles++;
    tx_pop_all();
    rx_topup();

    // drive
    #0.1;
    ll_rx_ready = rx_ready_next();
    if (tx_gap) ll_tx_valid = 0;
    else ll_tx_valid = 1;
    if (!beat_valid && tx_gen != null) tx_make_beat();
  endtask

  always begin
    @(negedge core_clk);
    s_tx_ready = ll_tx_ready;
    s_rx_valid = ll_rx_valid;
    s_rx_data = ll_rx_data;
    s_rx_k = ll_rx_k;
    s_rx_os = ll_rx_os;
    s_rx_bytes = ll_rx_bytes;
    s_stall = ll_rx_stall_left;
    s_ctl_ready = ll_ctl_ready;
    s_done = ll_ctl_done;
    s_link_up = ll_ctl_link_up;
    s_rate_now = ll_ctl_rate_now;
    s_core_rst_n = core_rst_n;
    s_core_held = core_held || (bench_fault == "reset_early" && !core_rst_n);
    @(posedge core_clk);
    cycle++;

    // The ports are in their reset state from the first edge that sees the
    // reset low through the first edge after its release; the logic leaves
    // reset at the second.
    if (!core_rst_n) core_release_edges = 0;
    else if (core_release_edges < 1000) core_release_edges++;
    core_held = core_release_edges <= 1;
    edge_time = $realtime;
    bench_cycle();
  end

  // PIPE MONITORS
  // Inactive lanes idle, data valid pattern of the rate, handshake order and
  // pclk period, per quad.
  real  ok_all_time [4];
  real  ack_fall_time [4];
  bit   ack_prev [4];
  logic [3:0] status_seen [4];
  logic [2:0] rate_prev [4];
  real  pclk_last [4];
  int   hs_quiet [4];
  bit   rate_moving [4];                  // pipe_rate moved, the old pclk runs until pclk_change_ack
  int   high_run [4][4];
  bit   low_seen [4][4];
  bit   after_low [4][4];
  int   handshake_checks = 0;
  int   pattern_checks = 0;
  bit   ack_reset_edge [4];               // a max_pclk edge has seen the PIPE reset low
  bit   ack_live [4];
  bit   pclk_reset_edge [4];              // a pclk edge has seen the PIPE reset low

  for (genvar gk = 0; gk < 4; gk++) begin : g_monitor
    always @(posedge change_ok[gk][0] or posedge change_ok[gk][1] or posedge change_ok[gk][2] or posedge change_ok[gk][3])
      if (change_ok[gk] == 4'hF) ok_all_time[gk] = $realtime;

    always @(posedge phy_status[gk][0]) status_count[gk]++;

    always @(negedge change_ack[gk]) ack_fall_time[gk] = $realtime;

    always @(phy_status[gk]) status_seen[gk] |= phy_status[gk];

    // PIPE outputs are undefined until the PIPE reset takes effect. The
    // handshake is watched from half a max_pclk period after the first edge
    // that sees the reset low, where pclk_change_ack must already be low.
    // A clock that merely starts high at time zero gives no edge.
    always @(posedge max_pclk[gk])
      if (pipe_rst_n[gk] === 1'b0 && $realtime > 0.0) ack_reset_edge[gk] = 1;

    always @(negedge max_pclk[gk])
      if (ack_reset_edge[gk] && !ack_live[gk]) begin
        ack_live[gk] = 1;
        ack_prev[gk] = 0;
        status_seen[gk] = '0;
        if (change_ack[gk] !== 1'b0)
          fail($sformatf("quad %0d: pclk_change_ack %b after the PIPE reset took effect", gk, change_ack[gk]));
      end

    always @(posedge pipe_rst_n[gk])
      if (!ack_live[gk] || !pclk_reset_edge[gk])
        fail($sformatf("quad %0d: PIPE reset released before both max_pclk and pclk had an edge in it", gk));

    always @(change_ack[gk]) if (ack_live[gk]) begin
      if (change_ack[gk] === 1'b1) begin
        if (change_ok[gk] !== 4'hF)
          fail($sformatf("quad %0d: pclk_change_ack rose with pclk_change_ok %b", gk, change_ok[gk]));
        else if ($realtime - ok_all_time[gk] < 15.5)
          fail($sformatf("quad %0d: pclk_change_ack %0.1f ns after pclk_change_ok, expected 16 max_pclk cycles", gk, $realtime - ok_all_time[gk]));
        status_seen[gk] = '0;
      end else if (change_ack[gk] === 1'b0 && ack_prev[gk]) begin
        if (status_seen[gk] !== 4'hF)
          fail($sformatf("quad %0d: pclk_change_ack fell before phy_status on every lane (%b)", gk, status_seen[gk]));
        handshake_checks++;
      end
      ack_prev[gk] = change_ack[gk] === 1'b1;
    end

    // The outputs read at an edge left the edge before, so the checks below
    // start at the edge after the first one that sees the PIPE reset low.
    always @(posedge pclk[gk]) begin
      real period;
      real expected;
      int rate;
      bit live;
      live = pclk_reset_edge[gk];
      if (pipe_rst_n[gk] === 1'b0 && $realtime > 0.0) pclk_reset_edge[gk] = 1;
      period = $realtime - pclk_last[gk];
      pclk_last[gk] = $realtime;
      rate = pipe_rate[gk] > 3'd5 ? 5 : int'(pipe_rate[gk]);
      if (!pipe_rst_n[gk] || change_ack[gk]) rate_moving[gk] = 0;
      else if (rate != rate_prev[gk]) rate_moving[gk] = 1;
      if (change_ack[gk] || change_ok[gk] != 0 || rate_moving[gk] || !pipe_rst_n[gk]) hs_quiet[gk] = 0;
      else if (hs_quiet[gk] < 8) hs_quiet[gk]++;
      if (live && change_ack[gk] && ack_prev[gk] && 3'(rate) !== rate_prev[gk])
        fail($sformatf("quad %0d: pipe_rate changed while pclk_change_ack is high", gk));
      rate_prev[gk] = 3'(rate);
      expected = pclk_period_ps(rate) / 1000.0;
      if (hs_quiet[gk] >= 4 && (period < expected * 0.99 || period > expected * 1.01))
        fail($sformatf("quad %0d: pclk period %0.3f ns at rate %0d, expected %0.3f", gk, period, rate, expected));
      if (live) for (int i = 0; i < 4; i++) begin
        int p;
        p = 4 * gk + i;
        if (tx_elec_idle[gk][i] && tx_data_valid[gk][i])
          fail($sformatf("lane %0d: tx_data_valid high in electrical idle", p));
        if (idle_check_en && !lane_active(p, cur_width, cur_rev) && tx_elec_idle[gk][i] !== 1'b1)
          fail($sformatf("lane %0d: inactive on a x%0d link but not in electrical idle", p, cur_width));
        if (idle_check_en && lane_active(p, cur_width, cur_rev) && tx_elec_idle[gk][i]) tx_idle_seen++;
        if (tx_elec_idle[gk][i] || !idle_check_en || !lane_active(p, cur_width, cur_rev)) begin
          low_seen[gk][i] = 0;
          high_run[gk][i] = 0;
          after_low[gk][i] = 0;
        end else begin
          if (after_low[gk][i] && rate >= 2 && rate <= 4 && !tx_start_block[gk][i])
            fail($sformatf("lane %0d: the word after a data-valid gap is not a block start", p));
          after_low[gk][i] = !tx_data_valid[gk][i];
          case (rate)
            0: begin
              if (tx_data_valid[gk][i] && high_run[gk][i] > 0)
                fail($sformatf("lane %0d: tx_data_valid high in two cycles in a row at Gen1", p));
              if (!tx_data_valid[gk][i] && low_seen[gk][i] && high_run[gk][i] == 0)
                fail($sformatf("lane %0d: tx_data_valid low in two cycles in a row at Gen1", p));
            end
            1, 5: if (!tx_data_valid[gk][i]) fail($sformatf("lane %0d: tx_data_valid low at rate %0d", p, rate));
            default: if (!tx_data_valid[gk][i] && low_seen[gk][i] && high_run[gk][i] != 64)
              fail($sformatf("lane %0d: %0d words between data-valid gaps at rate %0d, expected 64", p, high_run[gk][i], rate));
          endcase
          if (tx_data_valid[gk][i]) high_run[gk][i]++;
          else begin
            if (low_seen[gk][i]) pattern_checks++;
            low_seen[gk][i] = 1;
            high_run[gk][i] = 0;
          end
        end
      end
    end
  end

  // PCLK PULSES
  // The glitch-free mux opens one gate only after the other has closed, so
  // every pclk pulse comes from one branch: high for half a max_pclk period
  // (undivided) or a whole one (divided), also across a rate switch. A pulse
  // is judged only when the PIPE reset stayed high through it and scan_mode
  // is off. The first 20 ns after a PIPE reset release are left out, because
  // the PHY model moves its max_pclk phase there.
  real pclk_rise [4];
  bit  pclk_rise_live [4];
  real pipe_release_time [4];
  int  pclk_pulse_checks = 0;

  for (genvar gk = 0; gk < 4; gk++) begin : g_pulse
    always @(posedge pipe_rst_n[gk]) pipe_release_time[gk] = $realtime;

    always @(pclk[gk]) begin
      real high;
      if (pclk[gk] === 1'b1) begin
        pclk_rise[gk] = $realtime;
        pclk_rise_live[gk] = pipe_rst_n[gk] === 1'b1 && scan_mode === 1'b0 && $realtime - pipe_release_time[gk] >= 20.0;
      end else if (pclk_rise_live[gk] && pipe_rst_n[gk] === 1'b1 && scan_mode === 1'b0) begin
        high = $realtime - pclk_rise[gk];
        pclk_pulse_checks++;
        if (!(high >= 0.49 && high <= 0.51) && !(high >= 0.98 && high <= 1.02))
          fail($sformatf("quad %0d: pclk high for %0.3f ns at rate %0d, expected 0.5 or 1.0 ns", gk, high, pipe_rate[gk]));
      end
    end
  end

  // TX IDLE AFTER A REQUEST
  // The cycle in which every lane of every quad is first seen in electrical
  // idle after the last request, which is where the RX drain begins.
  always @(posedge core_clk)
    if (in_change && tx_idle_cycle < 0 && !tx_switch_pending &&
        tx_elec_idle[0] === 4'hF && tx_elec_idle[1] === 4'hF && tx_elec_idle[2] === 4'hF && tx_elec_idle[3] === 4'hF)
    begin
      tx_idle_cycle = cycle;
      tx_idle_time = $realtime;
    end

  // RATE-CHANGE STEPS AT THE PIPE PINS
  // The mux switch is the rise of the first pclk pulse of the other branch's width, 0.5 ns undivided and
  // 1.0 ns divided. The flush ends at the first pclk edge with all four lanes of the quad in electrical idle.
  for (genvar gk = 0; gk < 4; gk++) begin : g_trace
    always @(posedge pclk[gk]) begin
      if ((tx_data_valid[gk] & ~tx_elec_idle[gk]) != 4'h0) trace_last_word[gk] = $realtime;
      else if (trace_armed[gk] && !trace_idle_seen[gk] && tx_elec_idle[gk] === 4'hF) begin
        trace_idle_seen[gk] = 1;
        trace_step("tx_last_word", trace_last_word[gk], gk);
        trace_step("tx_idle", $realtime, gk);
      end
    end

    always @(pipe_rate[gk])
      if (trace_armed[gk] && !trace_rate_seen[gk] && pipe_rate[gk] !== trace_rate_before[gk]) begin
        trace_rate_seen[gk] = 1;
        trace_step("pipe_rate", $realtime, gk);
      end

    always @(change_ok[gk])
      if (trace_armed[gk] && !trace_ok_seen[gk] && change_ok[gk] === 4'hF) begin
        trace_ok_seen[gk] = 1;
        trace_step("change_ok", $realtime, gk);
      end

    always @(pclk[gk]) begin
      bit fast;
      if (pclk[gk] === 1'b1) begin
        trace_rise[gk] = $realtime;
      end else if (pclk[gk] === 1'b0) begin
        fast = $realtime - trace_rise[gk] < 0.75;
        if (trace_armed[gk] && trace_ok_seen[gk] && !trace_switch_seen[gk] && fast != trace_fast[gk]) begin
          trace_switch_seen[gk] = 1;
          trace_step("pclk_stop", trace_fall[gk], gk);
          trace_step("mux_switch", trace_rise[gk], gk);
        end
        trace_fast[gk] = fast;
        trace_fall[gk] = $realtime;
      end
    end

    always @(posedge change_ack[gk])
      if (trace_armed[gk] && !trace_ack_seen[gk]) begin
        trace_ack_seen[gk] = 1;
        trace_step("change_ack", $realtime, gk);
      end

    always @(phy_status[gk])
      if (trace_armed[gk] && !trace_status_seen[gk] && (|phy_status[gk]) === 1'b1) begin
        trace_status_seen[gk] = 1;
        trace_step("phy_status", $realtime, gk);
      end

    always @(negedge change_ack[gk])
      if (trace_armed[gk] && trace_ack_seen[gk] && !trace_ack_low_seen[gk]) begin
        trace_ack_low_seen[gk] = 1;
        trace_step("ack_low", $realtime, gk);
      end
  end

  always @(posedge ll_tx_ready)
    if (trace_active && !trace_restart_seen) begin
      trace_restart_seen = 1;
      trace_step("tx_restart", $realtime);
    end

  // HRDATA OUTSIDE READS
  // HRDATA is zero except in the cycle that ends the data phase of a read,
  // so that a write never shows register contents. It is judged from the
  // first core_clk edge that sees the core reset low.
  bit ahb_read_phase = 0;
  bit ahb_hrdata_live = 0;
  int ahb_hrdata_checks = 0;

  always @(posedge core_clk) if (core_rst_n === 1'b0) ahb_hrdata_live = 1;

  always @(negedge core_clk) begin
    if (ahb_hrdata_live) begin
      ahb_hrdata_checks++;
      if (ahb_hrdata !== 32'h0 && !(ahb_read_phase && ahb_hreadyout === 1'b1))
        fail($sformatf("ahb_hrdata %08h outside the data phase of a read", ahb_hrdata));
    end
    ahb_read_phase = (ahb_read_phase && ahb_hreadyout !== 1'b1) ||
                     (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hreadyout === 1'b1 && ahb_hwrite === 1'b0);
  end

  // SEQUENCER HELPERS
  task automatic tick(input int n);
    repeat (n) @(posedge core_clk);
    #0.2;
  endtask

  task automatic wait_until_done(input int start_count, input int timeout, input string what);
    int waited;
    waited = 0;
    while (done_count == start_count) begin
      tick(1);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: no ll_ctl_done within %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  task automatic do_reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size, input bit shadow);
    longint early;
    early = tx_epoch_bytes;
    u_ahb.write(addr, data, size);
    if (!shadow || size != 3'd2) return;
    if (addr == REG_LINK) begin
      link_width_reg = 1 << ((data[2:0] > 3'd4) ? 4 : data[2:0]);
      link_rev_reg = data[8];
    end
    if (addr == REG_SKP) skp_reg_set(data, early);
  endtask

  task automatic do_reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [2:0] size);
    u_ahb.read(addr, data, size);
  endtask

  int reg_checks = 0;

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    reg_checks++;
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h read %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  task automatic set_link(input int width, input bit rev);
    reg_write(REG_LINK, link_value(width, rev));
  endtask

  real rx_open_after_ack = -1.0;          // ns from the last pclk_change_ack fall to the partner's new stream

  function automatic real last_ack_fall();
    real latest;
    latest = 0.0;
    for (int k = 0; k < 4; k++)
      if (status_due[k] && ack_fall_time[k] > latest) latest = ack_fall_time[k];
    return latest;
  endfunction

  // The partner starts its new stream once every quad whose rate moves has
  // ended its handshake, or once TX restarts where no quad's rate moves. A
  // quad that keeps its rate has no handshake, so its PHY is told to start
  // its lanes again as at the end of a change.
  function automatic bit quads_changed();
    bit any;
    any = 0;
    for (int k = 0; k < 4; k++)
      if (status_due[k]) begin
        any = 1;
        if (status_count[k] == status_base[k] || change_ack[k] !== 1'b0) return 0;
      end
    return any || (!tx_switch_pending && s_tx_ready === 1'b1);
  endfunction

  task automatic wait_quads_changed(input string what, output bit ok);
    int waited;
    waited = 0;
    ok = 1;
    while (!quads_changed()) begin
      tick(1);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: phy_status not seen on every quad whose rate moves (%b%b%b%b), or no TX restart",
                       what, status_due[3], status_due[2], status_due[1], status_due[0]));
        ok = 0;
        return;
      end
    end
    if (rx_open_after_ack >= 0.0) begin
      while ($realtime < last_ack_fall() + rx_open_after_ack) tick(1);
    end else begin
      tick(4);
    end
    if (!status_due[0]) u_phy0.rx_restart();
    if (!status_due[1]) u_phy1.rx_restart();
    if (!status_due[2]) u_phy2.rx_restart();
    if (!status_due[3]) u_phy3.rx_restart();
  endtask

  // Every quad whose rate moves shows pclk_change_ok. Its PHY has then sent the old stream up to the EIOS
  // and holds RX until the change ends.
  function automatic bit change_ok_all();
    bit any;
    any = 0;
    for (int k = 0; k < 4; k++)
      if (status_due[k]) begin
        any = 1;
        if (change_ok[k] !== 4'hF) return 0;
      end
    return any;
  endfunction

  task automatic wait_change_ok(input string what, output bit ok);
    int waited;
    ok = 1;
    waited = 0;
    while (!change_ok_all()) begin
      tick(1);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: pclk_change_ok not seen on every quad whose rate moves", what));
        ok = 0;
        return;
      end
    end
  endtask

  // Completes a change whose request has been taken.
  task automatic do_complete_change(input int start_done, input string what);
    int done_rate;
    int done_width;
    bit done_rev;
    bit ok;
    if (rx_early_eieos) begin
      phy_set_rx_early(1);
      wait_change_ok(what, ok);
      if (!ok) return;
      rx_push_early(next_rate, next_width, next_rev);
    end
    wait_quads_changed(what, ok);
    if (!ok) return;
    if (rx_early_eieos && (phy_rx_tag_time(physical_lane(0, next_width, next_rev)) < 0.0 || tx_restarted))
      fail($sformatf("%s: the first EIEOS did not reach the PIPE pins before ll_tx_ready returned", what));
    start_rx_epoch(next_rate, next_width, next_rev, rx_trunc_pending);
    rx_trunc_pending = 0;

    // a request taken right after ll_ctl_done replaces next_*
    done_rate = next_rate;
    done_width = next_width;
    done_rev = next_rev;
    wait_until_done(start_done, 8000, what);
    tick(1);
    if (s_rate_now != done_rate)
      fail($sformatf("%s: ll_ctl_rate_now %0d after the change, expected %0d", what, s_rate_now, done_rate));
    if (!s_link_up) fail($sformatf("%s: ll_ctl_link_up low after ll_ctl_done", what));
    cur_rate = done_rate;
    cur_width = done_width;
    cur_rev = done_rev;
    tick(30);
    if (!in_change && !tx_switch_pending) tx_end_check();
    tx_odd_mode = 0;
    idle_check_en = 1;
    phy_set_rx_early(0);
  endtask

  task automatic ctl_request(input int rate);
    int taken;
    int waited;
    taken = ctl_taken_count;
    ll_ctl_rate = 3'(rate);
    ll_ctl_valid = 1;
    if (tx_odd_mode && tx_rate >= 5 && ll_ctl_ready === 1'b1) tx_trim_last_beat();
    waited = 0;
    while (ctl_taken_count == taken) begin
      tick(1);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("rate change request to %0d not taken", rate));
        return;
      end
    end
    ll_ctl_valid = 0;
  endtask

  // Ends both streams, requests the change and waits until the link is up.
  task automatic do_change_rate(input int rate, input bit odd_end);
    int start_done;
    int waited;
    tx_odd_mode = odd_end;
    rx_stop_req = 1;
    waited = 0;
    while (rx_run && !rx_stopped) begin
      tick(1);
      waited++;
      if (waited > 2000) begin
        fail("RX stream did not reach a block boundary");
        return;
      end
    end
    tick(odd_end ? 12 : 2);
    start_done = done_count;
    ctl_request(rate);
    do_complete_change(start_done, $sformatf("change to rate %0d", rate));
  endtask

  task automatic configure(input int rate, input int width, input bit rev);
    if (width != link_width_reg || rev != link_rev_reg) set_link(width, rev);
    change_rate(rate, 0);
  endtask

  task automatic traffic(input int n);
    tick(n);
  endtask

  // TX LANE-TO-LANE SKEW
  real tx_skew_max_high = 0.0;
  real tx_skew_max_low = 0.0;
  int  tx_skew_samples = 0;

  task automatic do_measure_tx_skew(input int samples);
    longint target [16];
    for (int n = 0; n < samples; n++) begin
      longint rel;
      real first;
      real last;
      int waited;
      bit ready;
      for (int p = 0; p < 16; p++)
        if (lane_active(p, tx_width, tx_rev) && !epoch_base_known[p]) begin
          fail($sformatf("TX lane %0d: epoch start never reached the pins", p));
          return;
        end
      rel = tx_epoch_bytes + 8 + $urandom_range(7);
      for (int p = 0; p < 16; p++)
        if (lane_active(p, tx_width, tx_rev)) begin
          target[p] = epoch_base[p] + rel;
          phy_watch_tx_index(p, target[p]);
        end
      waited = 0;
      do begin
        tick(1);
        waited++;
        ready = 1;
        for (int p = 0; p < 16; p++)
          if (lane_active(p, tx_width, tx_rev) && tx_popped[p] <= target[p] + 1) ready = 0;
      end while (!ready && waited < 4000);
      if (!ready) begin
        fail("TX skew: watched byte never reached the pins");
        return;
      end
      first = 1.0e12;
      last = -1.0;
      for (int p = 0; p < 16; p++)
        if (lane_active(p, tx_width, tx_rev)) begin
          real t;
          t = phy_tx_index_time(p, target[p]);
          if (t < first) first = t;
          if (t > last) last = t;
        end
      if (is_high_rate_int(tx_rate)) begin
        if ((last - first) * 1000.0 > tx_skew_max_high) tx_skew_max_high = (last - first) * 1000.0;
        if (last - first > 2.0) fail($sformatf("TX lane-to-lane skew %0.0f ps at rate %0d, limit 2000 ps", (last - first) * 1000.0, tx_rate));
      end else begin
        if ((last - first) * 1000.0 > tx_skew_max_low) tx_skew_max_low = (last - first) * 1000.0;
        if (last - first > 4.0) fail($sformatf("TX lane-to-lane skew %0.0f ps at rate %0d, limit 4000 ps", (last - first) * 1000.0, tx_rate));
      end
      tx_skew_samples++;
    end
  endtask

  function automatic bit is_high_rate_int(input int rate);
    return rate >= 4;
  endfunction

  // RX STALL ALLOWANCE WITH SKEWED LANES
  // With ready high the deskew holds only the lane-to-lane skew, so the
  // allowance stays at 48 or more while the link is up.
  bit stall_watch = 0;
  int stall_least = 127;
  int stall_samples = 0;

  always @(negedge core_clk)
    if (stall_watch && ll_ctl_link_up === 1'b1 && ll_rx_ready === 1'b1 && !in_change) begin
      stall_samples++;
      if (ll_rx_stall_left < stall_least) stall_least = int'(ll_rx_stall_left);
    end

  // RESETS
  task automatic release_at(input real t);
    if ($realtime < t) #(t - $realtime);
  endtask

  task automatic do_core_reset_pulse(input bit access);
    real start;
    @(posedge core_clk);
    #0.15;
    start = $realtime;
    core_rst_n = 0;
    rx_run = 0;
    rx_trunc_pending = 1;
    tx_new_epoch(1, cur_rate, 16, 0);
    link_width_reg = 16;
    link_rev_reg = 0;
    skp_reg_set(32'h1720049C, tx_epoch_bytes);
    idle_check_en = 0;
    in_change = 0;
    release_at(start + 64.0);
    core_rst_n = 1;
    if (access) begin
      first_access_edge();
      u_ahb.address_now(REG_SKP, 1'b1, 3'd2);
      u_ahb.write_data(skp_test_value);
      skp_reg_set(skp_test_value, tx_epoch_bytes);
    end
  endtask

  // Waits until just after the second edge that follows a release, so that a
  // transfer driven now is sampled at the third edge, the first one taken.
  task automatic first_access_edge();
    repeat (bench_fault == "access_early" ? 1 : 2) @(posedge core_clk);
    #0.1;
  endtask

  logic [31:0] skp_test_value = 32'h1720049C;

  task automatic do_recover_after_core_reset(input string what);
    int start_done;
    start_done = done_count;
    wait_pipe_ready(what);
    start_rx_epoch(cur_rate, 16, 0, 1);
    rx_trunc_pending = 0;
    wait_until_done(start_done, 8000, what);
    tick(1);
    if (s_rate_now != cur_rate)
      fail($sformatf("%s: ll_ctl_rate_now %0d, the rate %0d must be kept", what, s_rate_now, cur_rate));
    cur_width = 16;
    cur_rev = 0;
    idle_check_en = 1;
  endtask

  // CORE RESET WITH THE PARTNER SENDING
  // The partner sends EIEOS back to back through a core reset, and the
  // release is placed at a given phase of its 16-symbol period, counted from
  // an EIEOS leaving the PHY on logical lane 0. Once the link is up the
  // partner goes on with data and then TS1 and TS2, and every lane must take
  // up the stream at the same position.
  //
  // The reset falls in the half cycle before an edge that takes an RX beat
  // and is held from there to the release, for 64 ns or longer. That beat
  // still belongs to the old stream, so the search for the new start begins
  // at the release.
  localparam real RESET_SEARCH = 40.0;    // ns before the latest fall in which an RX beat is looked for

  task automatic core_reset_partner_sending(input real phase);
    real release_time;
    real period;
    int start_done;
    int waited;
    bit offered;
    string what;
    what = $sformatf("core reset at rate %0d with the partner sending, release %0.0f ns into its EIEOS", cur_rate, phase);
    $display("INFO %0t: %s", $realtime, what);
    period = 16.0 * (is_8b10b(cur_rate) ? 10.0 : 8.0) / rate_gts(cur_rate);
    rx_train = 1;
    rx_train_tag = 1;
    waited = 0;
    while ((rx_train_tag || phy_rx_tag_time(physical_lane(0, rx_width, rx_rev)) < 0.0) && waited < 500) begin
      tick(1);
      waited++;
    end
    if (rx_train_tag || phy_rx_tag_time(physical_lane(0, rx_width, rx_rev)) < 0.0) begin
      fail($sformatf("%s: no EIEOS left the PHY", what));
      return;
    end
    release_time = phy_rx_tag_time(physical_lane(0, rx_width, rx_rev)) + phase;
    while (release_time < $realtime + 66.0 + RESET_SEARCH) release_time += period;
    #(release_time - 64.0 - RESET_SEARCH - $realtime);
    offered = 0;
    while (!offered && $realtime < release_time - 64.0 - period_ns) begin
      @(negedge core_clk);
      offered = ll_rx_valid && ll_rx_ready;
    end
    if (!offered) fail($sformatf("%s: no RX beat offered within %0.0f ns before the reset", what, RESET_SEARCH));
    #(core_low / 2.0);
    core_rst_n = 0;
    tx_new_epoch(1, cur_rate, 16, 0);
    link_width_reg = 16;
    link_rev_reg = 0;
    skp_reg_set(32'h1720049C, tx_epoch_bytes);
    idle_check_en = 0;
    in_change = 0;
    start_done = done_count;
    release_at(release_time);
    sync_start(what);
    core_rst_n = 1;
    wait_until_done(start_done, 4000, what);
    rx_train = 0;
    tick(1);
    if (s_rate_now != cur_rate) fail($sformatf("%s: ll_ctl_rate_now %0d, the rate %0d must be kept", what, s_rate_now, cur_rate));
    cur_width = 16;
    cur_rev = 0;
    idle_check_en = 1;
    wait_rx_start(what);
    rx_gen.os_block(ts1(cur_rate));
    rx_gen.os_block(ts2(cur_rate));
    traffic(60);
  endtask

  // CORE RESET WITH THE PARTNER TRAINING
  // The partner sends TS1, TS2 and EIEOS without pause through a core reset, and the release is placed at a
  // given time after the start of a TS1 on logical lane 0. The deskew's first search expires on lanes that
  // framed one set apart, and the retry's hold-off then ends somewhere in a set. The partner ends its
  // training a given time after the release, so data follows straight after the set in which the hold-off
  // ends, and sends a TS1 and a TS2 again 200 ns later. Every lane must frame on a set that it received
  // whole, so the data after the lanes' framing sets must match the partner's on every lane at one position
  // of its stream.
  task automatic core_reset_training(input real phase, input real stop);
    real release_time;
    real period;
    int start_done;
    int waited;
    bit resumed;
    string what;
    what = $sformatf("core reset at rate %0d with the partner training, release %0.0f ns after a TS1, training for %0.0f ns more",
                     cur_rate, phase, stop);
    $display("INFO %0t: %s", $realtime, what);
    period = 48.0 * (is_8b10b(cur_rate) ? 10.0 : 8.0) / rate_gts(cur_rate);
    rx_train = 1;
    rx_train_ts = 1;
    rx_train_tag = 1;
    waited = 0;
    while ((rx_train_tag || phy_rx_tag_time(physical_lane(0, rx_width, rx_rev)) < 0.0) && waited < 500) begin
      tick(1);
      waited++;
    end
    if (rx_train_tag || phy_rx_tag_time(physical_lane(0, rx_width, rx_rev)) < 0.0) begin
      fail($sformatf("%s: no TS1 left the PHY", what));
      return;
    end
    release_time = phy_rx_tag_time(physical_lane(0, rx_width, rx_rev)) + phase;
    while (release_time < $realtime + 70.0) release_time += period;
    #(release_time - 64.0 - $realtime);
    @(negedge core_clk);
    core_rst_n = 0;
    tx_new_epoch(1, cur_rate, 16, 0);
    link_width_reg = 16;
    link_rev_reg = 0;
    skp_reg_set(32'h1720049C, tx_epoch_bytes);
    idle_check_en = 0;
    in_change = 0;
    start_done = done_count;
    release_at(release_time);
    sync_start(what);
    core_rst_n = 1;
    waited = 0;
    resumed = 0;
    while (done_count == start_done && waited < 4000) begin
      tick(1);
      waited++;
      if ($realtime > release_time + stop) rx_train = 0;
      if (!resumed && $realtime > release_time + stop + 200.0) begin
        rx_gen.os_block(ts1(cur_rate));
        rx_gen.os_block(ts2(cur_rate));
        resumed = 1;
      end
    end
    if (done_count == start_done) fail($sformatf("%s: no ll_ctl_done within %0d cycles", what, waited));
    rx_train = 0;
    rx_train_ts = 0;
    tick(1);
    if (s_rate_now != cur_rate) fail($sformatf("%s: ll_ctl_rate_now %0d, the rate %0d must be kept", what, s_rate_now, cur_rate));
    cur_width = 16;
    cur_rev = 0;
    idle_check_en = 1;
    wait_rx_start(what);
  endtask

  // START AFTER A CORE RESET WITH THE PARTNER SILENT
  // A partner whose link went down retrains from Gen1 and sends nothing at
  // the kept rate, so the link layer must be able to request Gen1 while the
  // start after the reset waits for an EIEOS.
  task automatic silent_start_to_gen1();
    int taken;
    int waited;
    int start_done;
    wait_pipe_ready("core reset with the partner silent");
    taken = ctl_taken_count;
    ll_ctl_rate = 3'd0;
    ll_ctl_valid = 1;
    waited = 0;
    while (ctl_taken_count == taken && waited < 5000) begin
      tick(1);
      waited++;
    end
    ll_ctl_valid = 0;
    if (ctl_taken_count == taken) begin
      fail($sformatf("core reset at rate %0d with the partner silent: request for Gen1 not taken within %0d cycles",
                     cur_rate, waited));
      return;
    end
    start_done = done_count;
    complete_change(start_done, "Gen1 requested during the start after a core reset");
  endtask

  // CORE RESET AS THE QUADS TAKE A NEW RATE
  // The link layer asks for Gen2 with the partner's EIOS sent, and the core reset acts a given number of
  // cycles after the later of TX idle at the pins and the last beat of the old stream on ll_rx, which is
  // where the RX drain can end. Around those edges the quads are ordered to change rate, and the reset cuts
  // that order short, so some quads may catch it and others not. When TX starts again every quad must show
  // one pipe_rate with no handshake under way, ll_ctl_rate_now must report it, and the link must come up at
  // the kept rate with clean data.
  task automatic core_reset_at_rate_go(input int offset);
    real start;
    longint drained;
    int start_done;
    int waited;
    string what;
    string rates;
    what = $sformatf("core reset %0d cycles after the RX drain of a change from rate %0d to 1", offset, cur_rate);
    $display("INFO %0t: %s", $realtime, what);
    rx_stop_req = 1;
    waited = 0;
    while (rx_run && !rx_stopped && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (!rx_stopped) begin
      fail($sformatf("%s: RX stream did not reach a block boundary", what));
      return;
    end
    tick(2);
    ctl_request(1);

    // reference edge
    waited = 0;
    while ((tx_idle_cycle < 0 || exp_rx[0].size() != 0) && waited < 3000) begin
      tick(1);
      waited++;
    end
    if (tx_idle_cycle < 0 || exp_rx[0].size() != 0) begin
      fail($sformatf("%s: TX idle or the partner's EIOS on ll_rx not seen within %0d cycles", what, waited));
      return;
    end
    drained = cycle;
    while (cycle < drained + offset - 1) tick(1);

    // reset acting at the edge of cycle drained + offset
    @(negedge core_clk);
    start = $realtime;
    core_rst_n = 0;
    rx_run = 0;
    rx_trunc_pending = 1;
    tx_new_epoch(1, cur_rate, 16, 0);
    link_width_reg = 16;
    link_rev_reg = 0;
    skp_reg_set(32'h1720049C, tx_epoch_bytes);
    idle_check_en = 0;
    in_change = 0;
    start_done = done_count;
    release_at(start + 64.0);
    core_rst_n = 1;

    // one rate in every quad once TX runs
    waited = 0;
    while (s_tx_ready !== 1'b1 && waited < 4000) begin
      tick(1);
      waited++;
    end
    if (s_tx_ready !== 1'b1) begin
      fail($sformatf("%s: ll_tx_ready not back within %0d cycles of the release", what, waited));
      return;
    end
    rates = $sformatf("pipe_rate %0d %0d %0d %0d, pclk_change_ack %b%b%b%b, ll_ctl_rate_now %0d",
                      pipe_rate[0], pipe_rate[1], pipe_rate[2], pipe_rate[3],
                      change_ack[3], change_ack[2], change_ack[1], change_ack[0], s_rate_now);
    if (pipe_rate[1] !== pipe_rate[0] || pipe_rate[2] !== pipe_rate[0] || pipe_rate[3] !== pipe_rate[0] ||
        {change_ack[0], change_ack[1], change_ack[2], change_ack[3]} !== 4'h0 ||
        {change_ok[0], change_ok[1], change_ok[2], change_ok[3]} !== 16'h0)
      fail($sformatf("%s: quads not at one rate when TX started (%s)", what, rates));
    else if (s_rate_now !== pipe_rate[0])
      fail($sformatf("%s: ll_ctl_rate_now differs from the quads' rate (%s)", what, rates));
    else if (s_rate_now != cur_rate)
      fail($sformatf("%s: rate %0d after the reset, the rate %0d must be kept", what, s_rate_now, cur_rate));

    // link up with clean data
    u_phy0.rx_restart();
    u_phy1.rx_restart();
    u_phy2.rx_restart();
    u_phy3.rx_restart();
    start_rx_epoch(cur_rate, 16, 0, 1);
    rx_trunc_pending = 0;
    wait_until_done(start_done, 4000, what);
    tick(1);
    if (!s_link_up) fail($sformatf("%s: ll_ctl_link_up low after ll_ctl_done", what));
    cur_width = 16;
    cur_rev = 0;
    idle_check_en = 1;
    traffic(60);
  endtask

  // LATE PHY HANDSHAKES
  // pclk_change_ok comes 145, 170, 185 and 190 ns after the new rate on quads 2, 1, 3 and 0, and phy_status
  // 60 ns after each ack, so every quad waits for phy_status from 206 ns on and they end in that order.
  task automatic phy_stagger(input bit on);
    u_phy0.set_handshake_delay(on ? 190.0 : 0.0, on ? 60.0 : 0.0);
    u_phy1.set_handshake_delay(on ? 170.0 : 0.0, on ? 60.0 : 0.0);
    u_phy2.set_handshake_delay(on ? 145.0 : 0.0, on ? 60.0 : 0.0);
    u_phy3.set_handshake_delay(on ? 185.0 : 0.0, on ? 60.0 : 0.0);
  endtask

  function automatic bit phy_handshakes_idle();
    return u_phy0.handshake_idle() && u_phy1.handshake_idle() && u_phy2.handshake_idle() && u_phy3.handshake_idle();
  endfunction

  // ONE RATE WHILE TX RUNS
  bit    one_rate_watch = 0;
  bit    one_rate_failed = 0;
  int    one_rate_checks = 0;
  string one_rate_what = "";

  always @(negedge core_clk)
    if (one_rate_watch && !one_rate_failed && core_rst_n === 1'b1) begin
      bit runs;
      runs = ll_tx_ready === 1'b1 || ll_ctl_link_up === 1'b1;
      for (int k = 0; k < 4; k++) if (tx_elec_idle[k] !== 4'hF) runs = 1;
      if (runs) begin
        one_rate_checks++;
        if (pipe_rate[1] !== pipe_rate[0] || pipe_rate[2] !== pipe_rate[0] || pipe_rate[3] !== pipe_rate[0] ||
            {change_ack[0], change_ack[1], change_ack[2], change_ack[3]} !== 4'h0 ||
            {change_ok[0], change_ok[1], change_ok[2], change_ok[3]} !== 16'h0 || ll_ctl_rate_now !== pipe_rate[0]) begin
          one_rate_failed = 1;
          fail($sformatf("%s: TX runs with pipe_rate %0d %0d %0d %0d on quads 0 to 3, pclk_change_ack %b%b%b%b and ll_ctl_rate_now %0d (ll_tx_ready %b, ll_ctl_link_up %b)",
                         one_rate_what, pipe_rate[0], pipe_rate[1], pipe_rate[2], pipe_rate[3],
                         change_ack[3], change_ack[2], change_ack[1], change_ack[0], ll_ctl_rate_now, ll_tx_ready, ll_ctl_link_up));
        end
      end
    end

  // STATUS POLLED THROUGH A CHANGE
  // Bit 8 + k of STATUS must follow pipe<k>_rst_n whatever change or change back is under way. A read is
  // judged only where no edge of that reset, and no core reset, lies within STATUS_LAG_NS before its end: the
  // PIPE side leaves reset at most 14 ns after the release, and its flag then passes a synchronizer and three
  // registers on core_clk.
  localparam real STATUS_LAG_NS = 20.0;

  bit    status_poll = 0;
  bit    status_poll_busy = 0;
  bit    status_poll_failed = 0;
  int    status_polls = 0;
  string status_poll_what = "";
  real   pipe_rst_edge [4] = '{0.0, 0.0, 0.0, 0.0};
  real   core_rst_edge = 0.0;

  // The resets are sampled on the bench's free-running fabric clock, since Verilator did not wake a
  // process on their edges here.
  logic [3:0] pipe_rst_last = 4'b1111;
  logic       core_rst_last = 1'b1;

  always @(posedge fabric_clk) begin
    for (int k = 0; k < 4; k++)
      if (pipe_rst_n[k] !== pipe_rst_last[k]) pipe_rst_edge[k] = $realtime;
    if (core_rst_n !== core_rst_last) core_rst_edge = $realtime;
    pipe_rst_last = pipe_rst_n;
    core_rst_last = core_rst_n;
  end

  initial forever begin
    logic [31:0] status;
    wait (status_poll);
    status_poll_busy = 1;
    u_ahb.read(REG_STATUS, status, 3'd2);
    status_poll_busy = 0;
    if (core_rst_n === 1'b1 && $realtime - core_rst_edge >= STATUS_LAG_NS) begin
      status_polls++;
      for (int k = 0; k < 4; k++)
        if (!status_poll_failed && $realtime - pipe_rst_edge[k] >= STATUS_LAG_NS && status[8 + k] !== pipe_rst_n[k]) begin
          status_poll_failed = 1;
          fail($sformatf("%s: STATUS read %08h with pipe_rst_n %b%b%b%b (quads 3 to 0), bit %0d must show quad %0d's PIPE side %s reset",
                         status_poll_what, status, pipe_rst_n[3], pipe_rst_n[2], pipe_rst_n[1], pipe_rst_n[0], 8 + k, k,
                         pipe_rst_n[k] ? "out of" : "in"));
        end
    end
  end

  task automatic status_poll_start(input string what);
    status_poll_what = what;
    status_poll_failed = 0;
    status_poll = 1;
  endtask

  task automatic status_poll_stop();
    status_poll = 0;
    wait (!status_poll_busy);
  endtask

  // CORE RESET IN THE QUADS' HANDSHAKES
  // With the PHYs late as above, the link layer asks for a new rate with the partner's EIOS sent, and a core
  // reset of the minimum length acts at a given point: 0 while every quad waits for phy_status, 1 just after
  // the first quad ends its handshake, 2 just after the second. Each quad may finish its handshake and change
  // back, and the block may run a change of its own before TX starts, so either rate may come out. Whenever
  // TX runs or the link is up after the reset, every quad must show that one rate with no handshake under
  // way and ll_ctl_rate_now must report it, and the link must come up there with clean data. The link layer
  // follows ll_ctl_rate_now for its TX stream until ll_tx_ready rises.
  task automatic core_reset_in_handshakes(input int rate, input int point, input bit poll);
    real start;
    int start_done;
    int waited;
    int ended;
    int kept;
    int started;
    bit all_acked;
    bit tx_back;
    bit acked [4];
    bit quad_ended [4];
    string where;
    string what;
    kept = cur_rate;
    where = point == 0 ? "while every quad waits for phy_status" :
            point == 1 ? "just after the first quad ends its handshake" : "just after the second quad ends its handshake";
    what = $sformatf("core reset %s in a change from rate %0d to %0d", where, kept, rate);
    $display("INFO %0t: %s", $realtime, what);
    phy_stagger(1);
    if (poll) status_poll_start(what);
    rx_stop_req = 1;
    waited = 0;
    while (rx_run && !rx_stopped && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (!rx_stopped) begin
      fail($sformatf("%s: RX stream did not reach a block boundary", what));
      return;
    end
    tick(2);
    ctl_request(rate);

    // point in the handshakes
    for (int k = 0; k < 4; k++) begin
      acked[k] = 0;
      quad_ended[k] = 0;
    end
    ended = 0;
    waited = 0;
    do begin
      tick(1);
      waited++;
      all_acked = 1;
      for (int k = 0; k < 4; k++) begin
        if (change_ack[k] === 1'b1) acked[k] = 1;
        else if (acked[k] && !quad_ended[k]) begin
          quad_ended[k] = 1;
          ended++;
        end
        if (change_ack[k] !== 1'b1) all_acked = 0;
      end
    end while (!(point == 0 ? all_acked && ended == 0 : ended >= point) && waited < 4000);
    if (!(point == 0 ? all_acked && ended == 0 : ended >= point)) begin
      fail($sformatf("%s: bench: the point was never reached (%0d of 4 handshakes ended)", what, ended));
      return;
    end

    // reset acting at the next edge
    if (poll) status_poll_stop();
    @(negedge core_clk);
    start = $realtime;
    core_rst_n = 0;
    one_rate_what = what;
    one_rate_failed = 0;
    one_rate_watch = 1;
    rx_run = 0;
    rx_trunc_pending = 1;
    tx_new_epoch(1, kept, 16, 0);
    link_width_reg = 16;
    link_rev_reg = 0;
    skp_reg_set(32'h1720049C, tx_epoch_bytes);
    idle_check_en = 0;
    in_change = 0;
    start_done = done_count;
    release_at(start + 64.0);
    core_rst_n = 1;
    if (poll) begin
      first_access_edge();
      status_poll_start(what);
    end

    // TX stream at the rate reported until TX runs
    waited = 0;
    while (s_tx_ready !== 1'b1 && waited < 8000) begin
      tick(1);
      waited++;
      if (ll_tx_ready === 1'b0 && ll_ctl_rate_now !== 3'(tx_rate)) tx_new_epoch(1, int'(ll_ctl_rate_now), 16, 0);
    end
    tx_back = s_tx_ready === 1'b1;
    started = int'(s_rate_now);
    if (poll) status_poll_stop();
    if (!tx_back) begin
      fail($sformatf("%s: ll_tx_ready not back within %0d cycles of the release", what, waited));
      return;
    end
    if (started != kept && started != rate)
      fail($sformatf("%s: TX started at rate %0d, neither the rate %0d kept nor the %0d requested", what, started, kept, rate));

    // link up at that rate with clean data
    u_phy0.rx_restart();
    u_phy1.rx_restart();
    u_phy2.rx_restart();
    u_phy3.rx_restart();
    start_rx_epoch(started, 16, 0, 1);
    rx_trunc_pending = 0;
    wait_until_done(start_done, 6000, what);
    tick(1);
    if (s_rate_now != started)
      fail($sformatf("%s: ll_ctl_rate_now %0d at ll_ctl_done, TX started at rate %0d", what, s_rate_now, started));
    if (!s_link_up) fail($sformatf("%s: ll_ctl_link_up low after ll_ctl_done", what));
    cur_rate = started;
    cur_width = 16;
    cur_rev = 0;
    idle_check_en = 1;
    expect_status_up(what);
    traffic(60);
    one_rate_watch = 0;
    phy_stagger(0);
  endtask

  // PIPE RESET IN THE QUADS' HANDSHAKES
  // With the PHYs late as above, the link layer asks for a new rate and quad k's PIPE side is reset for a
  // given time from the first pclk_change_ok, so the change ends while the other quads are in their
  // handshakes. The link layer asks again once ll_ctl_ready is back and no PHY has had a handshake under way
  // for 100 ns, longer than the pause between a quad's handshake and its change back, so that the quads whose
  // rate moves are known at the request. The PHYs answer that change at once, because the partner starts its
  // stream when the last quad's handshake ends and a quad that ended long before would take its EIEOS ahead
  // of step 5. STATUS is read without pause from before the first request until the link is up again.
  task automatic pipe_reset_in_handshakes(input int k, input int rate, input real length);
    real start;
    int start_done;
    int waited;
    int quiet;
    string what;
    what = $sformatf("pipe%0d reset for %0.0f ns in the handshakes of a change from rate %0d to %0d", k, length, cur_rate, rate);
    $display("INFO %0t: %s", $realtime, what);
    phy_stagger(1);
    status_poll_start(what);
    rx_stop_req = 1;
    waited = 0;
    while (rx_run && !rx_stopped && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (!rx_stopped) begin
      fail($sformatf("%s: RX stream did not reach a block boundary", what));
      return;
    end
    tick(2);
    start_done = done_count;
    ctl_request(rate);
    waited = 0;
    while ({change_ok[0], change_ok[1], change_ok[2], change_ok[3]} === 16'h0 && waited < 4000) begin
      tick(1);
      waited++;
    end
    if ({change_ok[0], change_ok[1], change_ok[2], change_ok[3]} === 16'h0) begin
      fail($sformatf("%s: no pclk_change_ok within %0d cycles of the request", what, waited));
      return;
    end

    @(posedge core_clk);
    #0.15;
    start = $realtime;
    pipe_rst_n[k] = 0;
    rx_run = 0;
    rx_trunc_pending = 1;
    tx_trunc_pending = 1;
    idle_check_en = 0;
    in_change = 0;
    release_at(start + length);
    pipe_rst_n[k] = 1;
    phy_reset_model(k);
    for (int i = 0; i < 4; i++) tx_popped[4*k+i] = 0;

    // the link layer's next request
    waited = 0;
    quiet = 0;
    while ((s_ctl_ready !== 1'b1 || quiet < 160) && waited < 8000) begin
      tick(1);
      waited++;
      quiet = phy_handshakes_idle() ? quiet + 1 : 0;
    end
    if (s_ctl_ready !== 1'b1 || quiet < 160) begin
      fail($sformatf("%s: ll_ctl_ready not back with the handshakes ended within %0d cycles", what, waited));
      return;
    end
    if (done_count != start_done) fail($sformatf("%s: ll_ctl_done for the change that the PIPE reset ended", what));
    phy_stagger(0);
    ctl_request(rate);
    complete_change(start_done, what);
    status_poll_stop();
    reg_expect(REG_ERROR, 32'h1F, 32'h10, $sformatf("ERROR after the %s", what));
    clear_errors();
    traffic(100);
  endtask

  bit control_when_down = 0;
  int control_down_writes = 0;

  task automatic do_pipe_reset_pulse(input int k, input int rate);
    real start;
    int start_done;
    int taken;
    int waited;
    @(posedge core_clk);
    #0.15;
    start = $realtime;
    pipe_rst_n[k] = 0;
    rx_run = 0;
    rx_trunc_pending = 1;
    tx_trunc_pending = 1;
    idle_check_en = 0;
    release_at(start + 64.0);
    pipe_rst_n[k] = 1;
    phy_reset_model(k);
    for (int i = 0; i < 4; i++) tx_popped[4*k+i] = 0;

    // CONTROL written while the link is down must be ignored, so the TX
    // stream of the following change is checked for a late restart.
    if (control_when_down) begin
      waited = 0;
      while (s_link_up !== 1'b0 && waited < 200) begin
        tick(1);
        waited++;
      end
      if (s_link_up !== 1'b0) fail($sformatf("pipe%0d reset: ll_ctl_link_up still high %0d cycles after the release", k, waited));
      u_ahb.write(REG_CONTROL, 32'h1, 3'd2);
      control_down_writes++;
    end
    start_done = done_count;
    taken = ctl_taken_count;
    ll_ctl_rate = 3'(rate);
    ll_ctl_valid = 1;
    while (ctl_taken_count == taken) begin
      tick(1);
      if ($realtime - start > 20000.0) begin
        fail($sformatf("pipe%0d reset: rate change request not taken", k));
        return;
      end
    end
    ll_ctl_valid = 0;
    do_complete_change(start_done, $sformatf("pipe%0d reset", k));
  endtask

  // PIPE RESET DURING THE OPENING EIEOS
  // A PIPE reset returns every RX FIFO pointer of the quad to zero, so the
  // EIEOS of the following change is written at the same place each time
  // (the end of a Gen1 EIEOS at entry 14). A second reset shortly after that
  // EIEOS leaves it in the FIFO array. A read pointer that missed the reset
  // would pass it to the gearbox again and mark the first word of the next
  // stream as following an EIEOS, so the deskew would take that lane a word
  // early.
  task automatic pipe_reset_during_eieos(input int k, input int rate, input real after);
    real start;
    real tag;
    int taken;
    int waited;
    bit ok;
    @(posedge core_clk);
    #0.15;
    start = $realtime;
    pipe_rst_n[k] = 0;
    rx_run = 0;
    rx_trunc_pending = 1;
    tx_trunc_pending = 1;
    idle_check_en = 0;
    release_at(start + 64.0);
    pipe_rst_n[k] = 1;
    phy_reset_model(k);
    for (int i = 0; i < 4; i++) tx_popped[4*k+i] = 0;

    taken = ctl_taken_count;
    ll_ctl_rate = 3'(rate);
    ll_ctl_valid = 1;
    while (ctl_taken_count == taken) begin
      tick(1);
      if ($realtime - start > 20000.0) begin
        fail($sformatf("pipe%0d reset during the EIEOS: rate change request not taken", k));
        return;
      end
    end
    ll_ctl_valid = 0;

    wait_quads_changed($sformatf("pipe%0d reset during the EIEOS", k), ok);
    if (!ok) return;
    start_rx_epoch(next_rate, next_width, next_rev, rx_trunc_pending);
    rx_trunc_pending = 0;

    // second reset, timed from the EIEOS leaving the PHY on lane 3 of the quad
    waited = 0;
    while (phy_rx_tag_time(4 * k + 3) < 0.0 && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (phy_rx_tag_time(4 * k + 3) < 0.0) fail($sformatf("pipe%0d reset during the EIEOS: EIEOS never left the PHY", k));
    tag = phy_rx_tag_time(4 * k + 3);
    while ($realtime < tag + after) tick(1);
    pipe_reset_pulse(k, rate);
  endtask

  // REGISTER SWEEP FOR W1C AGAINST A HARDWARE SET
  int w1c_pattern [$];

  // STATUS AND ERROR
  task automatic expect_error(input logic [4:0] value, input string what);
    reg_expect(REG_ERROR, 32'h1F, {27'd0, value}, what);
  endtask

  task automatic clear_errors();
    reg_write(REG_ERROR, 32'h1F);
  endtask

  task automatic expect_status_up(input string what);
    reg_expect(REG_STATUS, 32'hF1F, {20'd0, 4'hF, 3'd0, 1'b1, 1'b0, 3'(cur_rate)}, what);
  endtask

  // The partner trains only once STATUS shows every PIPE side out of reset.
  task automatic wait_pipe_ready(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      tick(8);
      do_reg_read(REG_STATUS, status, 3'd2);
      polls++;
    end while (status[11:8] != 4'hF && polls < 400);
    if (status[11:8] != 4'hF) fail($sformatf("%s: STATUS never showed every PIPE side out of reset (%08h)", what, status));
    tick(64);
  endtask

  // COMMON START
  // With training, the partner opens with TS1 and TS2 and no EIEOS, as a
  // PCIe 1.x device does, and SKP ordered sets come between them.
  task automatic do_bring_up(input bit training);
    int start_done;
    string what;
    what = training ? "start after reset on TS1 and TS2 without EIEOS" : "start after reset";
    start_done = done_count;
    for (int k = 0; k < 4; k++) pipe_rst_n[k] = 1;
    core_rst_n = 1;
    fabric_rst_n = 1;
    wait_pipe_ready(what);
    start_rx_epoch(0, 16, 0, 1, training);
    wait_until_done(start_done, 20000, what);
    tick(1);
    if (s_rate_now != 0) fail($sformatf("rate %0d after reset, expected Gen1", s_rate_now));
    cur_rate = 0;
    cur_width = 16;
    cur_rev = 0;
    idle_check_en = 1;
  endtask

  // Waits until the RX start has been found from the data.
  task automatic wait_rx_start(input string what);
    int waited;
    waited = 0;
    while (rx_sync && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (rx_sync) fail($sformatf("%s: no RX beat within %0d cycles of the link coming up", what, waited));
    expect_error(5'd0, what);
  endtask

  // OPERATION SERVER
  // Heavy sequences run in this one process, so the simulator expands each
  // of them once instead of at every call site.
  typedef enum int {OP_WRITE, OP_READ, OP_CHANGE, OP_COMPLETE, OP_SKEW, OP_CORE_RESET, OP_RECOVER,
                    OP_PIPE_RESET, OP_BRING_UP} op_t;
  op_t         op;
  int          op_a;
  int          op_b;
  logic [31:0] op_data;
  logic [2:0]  op_size;
  string       op_text;
  bit          op_busy = 0;

  task automatic call(input op_t code, input int a, input int b);
    op = code;
    op_a = a;
    op_b = b;
    op_busy = 1;
    wait (op_busy == 0);
  endtask

  initial forever begin
    wait (op_busy == 1);
    case (op)
      OP_WRITE: do_reg_write(12'(op_a), op_data, op_size, op_b != 0);
      OP_READ: do_reg_read(12'(op_a), op_data, op_size);
      OP_CHANGE: do_change_rate(op_a, op_b != 0);
      OP_COMPLETE: do_complete_change(op_a, op_text);
      OP_SKEW: do_measure_tx_skew(op_a);
      OP_CORE_RESET: do_core_reset_pulse(op_a != 0);
      OP_RECOVER: do_recover_after_core_reset(op_text);
      OP_PIPE_RESET: do_pipe_reset_pulse(op_a, op_b);
      default: do_bring_up(op_a != 0);
    endcase
    op_busy = 0;
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    op_data = data;
    op_size = 3'd2;
    call(OP_WRITE, int'(addr), 1);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    op_data = data;
    op_size = size;
    call(OP_WRITE, int'(addr), 0);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2);
    op_size = size;
    call(OP_READ, int'(addr), 0);
    data = op_data;
  endtask

  task automatic change_rate(input int rate, input bit odd_end = 1);
    call(OP_CHANGE, rate, int'(odd_end));
  endtask

  task automatic complete_change(input int start_done, input string what);
    op_text = what;
    call(OP_COMPLETE, start_done, 0);
  endtask

  task automatic measure_tx_skew(input int samples);
    call(OP_SKEW, samples, 0);
  endtask

  task automatic core_reset_pulse(input bit access);
    call(OP_CORE_RESET, int'(access), 0);
  endtask

  task automatic recover_after_core_reset(input string what);
    op_text = what;
    call(OP_RECOVER, 0, 0);
  endtask

  task automatic pipe_reset_pulse(input int k, input int rate);
    call(OP_PIPE_RESET, k, rate);
  endtask

  task automatic bring_up(input bit training = 0);
    call(OP_BRING_UP, int'(training), 0);
  endtask

  task automatic final_flush();
    change_rate(cur_rate, 0);
    traffic(60);
  endtask

  task automatic finish_run(input bit need_tx, input bit need_rx);
    trace_bytes();
    if (need_tx && tx_checked == 0) fail("no TX byte was compared");
    if (need_rx && rx_checked == 0) fail("no RX byte was compared");
    if (u_ahb.protocol_errors > 0) fail($sformatf("AHB: %s", u_ahb.last_error));
    if (u_fabric.errors > 0) fail($sformatf("feed-through: %s", u_fabric.last_error));
    if (u_phy0.error_count() + u_phy1.error_count() + u_phy2.error_count() + u_phy3.error_count() > 0)
      fail("PHY model reported a protocol fault");
    if (need_tx && pclk_pulse_checks == 0) fail("no pclk pulse was checked");
    if (ahb_hrdata_checks == 0) fail("ahb_hrdata was never checked");
    $display("INFO pclk pulses checked %0d, ahb_hrdata cycles checked %0d", pclk_pulse_checks, ahb_hrdata_checks);
    $display("INFO tx bytes compared %0d, rx bytes compared %0d, TX SKP checked %0d, handshakes %0d, pattern gaps %0d, registers %0d, fabric words %0d (%0d at the third edge after a release), reset-state samples %0d",
             tx_checked, rx_checked, skp_checked, handshake_checks, pattern_checks, reg_checks, u_fabric.words_checked,
             u_fabric.edge_words, core_held_checks);
    if (errors > 0) finish_fail($sformatf("%0d errors", errors));
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void set_rx_skp_all(input int interval, input int length);
    rx_skp_interval = interval;
    for (int p = 0; p < 16; p++) rx_skp_len[p] = length;
  endfunction

  // RX delays in symbols up to the link skew of the rate (4 at Gen2 for 8 ns,
  // 20 at Gen5 and 40 at Gen6 for 5 ns). One lane is always left undelayed
  // and another takes the whole skew.
  function automatic void set_rx_skew_spread(input int most);
    int early;
    int late;
    for (int p = 0; p < 16; p++) rx_skew[p] = $urandom_range(most);
    early = $urandom_range(15);
    late = (early + 1 + $urandom_range(14)) % 16;
    rx_skew[early] = 0;
    rx_skew[late] = most;
  endfunction

  // END OF THE RX DRAIN
  // Once every active lane has had its EIOS, the drain needs at most the
  // stall allowance (127 cycles) and the stored beats (67) before the quads
  // change. With the TX drain and the handshake that is well under 1,000
  // cycles, so the quads must have changed rate 3,000 cycles after the
  // request.
  localparam int DRAIN_BOUND = 3000;

  task automatic wait_drain_end(input string what, output bit ok);
    logic [31:0] status;
    while (!quads_changed() && cycle - request_cycle < DRAIN_BOUND) tick(1);
    ok = quads_changed();
    if (ok) return;
    reg_read(REG_STATUS, status);
    fail($sformatf("%s: quads not changed %0d cycles after the request (STATUS %08h, ll_rx_stall_left %0d, ll_rx_valid %b, ll_rx_ready %b)",
                   what, cycle - request_cycle, status, ll_rx_stall_left, ll_rx_valid, ll_rx_ready));
  endtask

  // RUNS
  task automatic run_workload();
    real tx_rate_figure;
    real rx_rate_figure;
    set_rx_skp_all(5920, 16);
    bring_up();
    configure(2, 16, 0);
    traffic(400);
    resume_measure = 1;
    change_rate(5, 1);
    resume_measure = 0;
    $display("INFO resume after Gen3 to Gen6: %0.1f cycles", resume_last);
    traffic(150);
    meas_cycles = 0;
    meas_tx = 0;
    meas_rx = 0;
    meas_on = 1;
    traffic(2400);
    meas_on = 0;
    tx_rate_figure = real'(meas_tx) / real'(meas_cycles);
    rx_rate_figure = real'(meas_rx) / real'(meas_cycles);
    resume_measure = 1;
    change_rate(2, 1);
    resume_measure = 0;
    $display("INFO resume after Gen6 to Gen3: %0.1f cycles", resume_last);
    $display("FIGURE rx_bytes_per_cycle %0.2f", rx_rate_figure);
    $display("FIGURE tx_bytes_per_cycle %0.2f", tx_rate_figure);
    $display("FIGURE rate_change_resume_cycles %0.1f", resume_max);
    if (meas_cycles < 2000) fail("throughput window shorter than 2,000 cycles");
    traffic(400);
    final_flush();
    expect_error(5'd0, "workload");
    finish_run(1, 1);
  endtask

  task automatic run_latency();
    int widths [4] = '{16, 8, 4, 1};
    set_rx_skp_all(64, 16);
    bring_up(1);
    wait_rx_start("start on TS1 and TS2 without EIEOS");
    for (int r = 4; r <= 5; r++)
      foreach (widths[i]) begin
        configure(r, widths[i], 0);
        lat_cfg_max = 0.0;
        lat_on = 1;
        traffic(500);
        lat_on = 0;
        traffic(60);
        $display("INFO latency rate %0d x%0d: %0.2f cycles", r, widths[i], lat_cfg_max);
      end
    $display("FIGURE rx_latency_cycles %0.2f", lat_max);
    if (lat_count < 100) fail($sformatf("only %0d latency samples", lat_count));
    final_flush();
    expect_error(5'd0, "latency");
    finish_run(1, 1);
  endtask

  task automatic run_rates();
    int dc_due;
    set_rx_skp_all(48, 3);
    ts_open = 1;
    open_with_training(tx_gen, 0);
    bring_up();
    reg_write(REG_SKP, {16'd40, 16'd48});
    for (int r = 0; r <= 5; r++) begin
      if (r == 1) reg_write(REG_SKP, {16'd40, 16'd10});
      if (r == 2) reg_write(REG_SKP, {16'd64, 16'd48});
      // a long training at 16 GT/s runs the TX DC balance through many sets
      ts_open_ts1 = r == 3 ? 24 : 2;
      ts_open_ts2 = r == 3 ? 8 : 2;
      change_rate(r, r >= 2);
      ts_open_ts1 = 2;
      ts_open_ts2 = 2;
      traffic(r <= 1 ? 1400 : 700);
    end

    // every bit of the rate code flips, 101 to 010 and back, with a DC balance swing at Gen3 on the way
    change_rate(2, 1);
    tx_balance_swing();
    traffic(150);
    change_rate(5, 1);
    traffic(150);

    // the partner's first EIEOS right after the handshakes, Gen6 to Gen3 and back
    resume_after_handshakes();

    // the partner's first EIEOS at Gen5 comes before TX restarts
    rx_early_eieos = 1;
    change_rate(4, 1);
    rx_early_eieos = 0;
    traffic(150);
    final_flush();
    dc_due = u_phy0.tx_dc_count() + u_phy1.tx_dc_count() + u_phy2.tx_dc_count() + u_phy3.tx_dc_count();
    $display("INFO TX DC Balance Symbols due and checked: %0d", dc_due);
    if (dc_due == 0) fail("no TX training set called for a DC Balance Symbol at 8, 16 or 32 GT/s");
    expect_error(5'd0, "rates");
    finish_run(1, 1);
  endtask

  // RESUME WITH THE FIRST EIEOS RIGHT AFTER THE HANDSHAKES
  // A partner sends its first EIEOS at the new rate as soon as it has changed rate, so the EIEOS can reach
  // the pins right after the last pclk_change_ack falls, around the re-arm of step 5. Here the PHYs return
  // RX one pclk after their handshake, and the partner's first EIEOS leaves a given time after the last
  // ack fall, swept over 25 ns, with lanes skewed within the allowance. TS1 sets follow with another EIEOS
  // after 32 of them at Gen6, and after 8 at Gen3, which keeps the case short and still puts that EIEOS
  // 144 ns after the first. Valid data must resume within 64 cycles of the first EIEOS, counted as in the
  // workload run, and no byte may be lost.
  task automatic resume_after_handshakes();
    real offsets [5] = '{0.0, 6.0, 12.0, 18.0, 25.0};
    real worst_offset;
    worst_offset = 0.0;
    resume_bound_worst = 0.0;
    foreach (offsets[i])
      for (int n = 0; n < 2; n++) begin
        int rate;
        real first;
        rate = cur_rate == 5 ? 2 : 5;
        set_rx_skew_spread(rate == 5 ? 40 : 6);
        phy_set_rx_resume(1);
        rx_open_after_ack = offsets[i];
        rx_open_ts1 = rate == 5 ? 32 : 8;
        resume_bound = 1;
        change_rate(rate, 1);
        resume_bound = 0;
        rx_open_after_ack = -1.0;
        rx_open_ts1 = 0;
        phy_set_rx_resume(-1);
        first = 1.0e12;
        for (int p = 0; p < 16; p++)
          if (phy_rx_tag_time(p) > 0.0 && phy_rx_tag_time(p) < first) first = phy_rx_tag_time(p);
        $display("INFO resume at rate %0d, first EIEOS %0.1f ns after the last pclk_change_ack fall: %0.1f cycles",
                 rate, first - last_ack_fall(), resume_last);
        if (resume_last >= resume_bound_worst) worst_offset = first - last_ack_fall();
        traffic(40);
      end
    for (int p = 0; p < 16; p++) rx_skew[p] = 0;
    $display("INFO resume with the first EIEOS right after the handshakes: worst %0.1f cycles, its EIEOS %0.1f ns after the last ack fall",
             resume_bound_worst, worst_offset);
  endtask

  // The running balance of every lane rises to 460 and falls back to zero, and the PHY model checks each
  // DC Balance Symbol on the way.
  task automatic tx_balance_swing();
    int dc_before;
    int waited;
    int most;
    int peaks [4];
    int faults;
    longint target;
    $display("INFO %0t: TX DC balance swing to 460 at rate %0d", $realtime, tx_rate);
    faults = u_phy0.error_count() + u_phy1.error_count() + u_phy2.error_count() + u_phy3.error_count();
    dc_before = u_phy0.tx_dc_count() + u_phy1.tx_dc_count() + u_phy2.tx_dc_count() + u_phy3.tx_dc_count();
    void'(u_phy0.tx_balance_most());
    void'(u_phy1.tx_balance_most());
    void'(u_phy2.tx_balance_most());
    void'(u_phy3.tx_balance_most());
    tx_gen.os_block(eieos(tx_rate));
    repeat (10) tx_gen.os_block(ts1(tx_rate));
    swing_pos = 0;
    swing_sets = 10;
    waited = 0;
    while (swing_sets > 0 && waited < 400) begin
      tick(1);
      waited++;
    end
    if (swing_sets > 0) fail($sformatf("DC balance swing: %0d TS1 sets not offered within %0d cycles", swing_sets, waited));
    swing_sets = 0;

    // every shaped set through the PHY model on lane 0
    tick(1);
    target = tx_pushed[0] + 16;
    waited = 0;
    while (tx_consumed[0] < target && waited < 1000) begin
      tick(1);
      waited++;
    end
    most = 0;
    peaks = '{u_phy0.tx_balance_most(), u_phy1.tx_balance_most(), u_phy2.tx_balance_most(), u_phy3.tx_balance_most()};
    foreach (peaks[k]) if (peaks[k] > most) most = peaks[k];
    if (most < 400)
      fail($sformatf("DC balance swing: the balance reached only %0d at the pins", most));
    if (u_phy0.tx_dc_count() + u_phy1.tx_dc_count() + u_phy2.tx_dc_count() + u_phy3.tx_dc_count() - dc_before < 16 * 10)
      fail("DC balance swing: fewer DC Balance Symbols due than one for each set on every lane");
    if (u_phy0.error_count() + u_phy1.error_count() + u_phy2.error_count() + u_phy3.error_count() > faults)
      fail("DC balance swing: the PHY model reported a fault in the TS1 sets, see above");
  endtask

  // RATE IN FORCE WITH THE PARTNER'S LANES LOCKED
  // The link layer requests the rate in force to take a new width. The
  // partner's PHY keeps pipe_rx_valid high on every lane through the change,
  // as with a partner that retrains without a change of speed, so no lane
  // regains lock and no quad runs a handshake. Every lane must frame again
  // on the EIEOS that the partner sends once TX has restarted.
  //
  // Without a second width the partner ends its stream with no EIOS, and the
  // drain ends on its time-out. With one, the partner sends its EIOS, and the
  // request is held and taken again in step 5 with the second width, so the
  // partner's EIEOS follows that change alone.
  task automatic same_rate_locked(input int width, input int step5_width);
    string what;
    int start_done;
    int taken;
    int waited;
    what = step5_width > 0 ? $sformatf("rate %0d requested again in step 5 of a change to it, x%0d to x%0d, lanes kept locked",
                                       cur_rate, width, step5_width)
                           : $sformatf("rate %0d requested with x%0d, lanes kept locked and no EIOS", cur_rate, width);
    $display("INFO %0t: %s", $realtime, what);
    phy_keep_rx_lock(1);
    rx_stop_quiet = step5_width == 0;
    rx_stop_req = 1;
    waited = 0;
    while (rx_run && !rx_stopped && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (!rx_stopped) fail("RX stream did not reach a block boundary");
    rx_stop_quiet = 0;
    rx_trunc_pending = step5_width == 0;
    set_link(width, 0);
    tick(2);

    start_done = done_count;
    taken = ctl_taken_count;
    ll_ctl_rate = 3'(cur_rate);
    ll_ctl_valid = 1;
    waited = 0;
    while (ctl_taken_count == taken && waited < 5000) begin
      tick(1);
      waited++;
    end
    if (ctl_taken_count == taken) fail($sformatf("%s: request not taken", what));
    if (step5_width > 0) begin
      set_link(step5_width, 0);
      waited = 0;
      while (ctl_taken_count == taken + 1 && waited < 8000) begin
        tick(1);
        waited++;
      end
      if (ctl_taken_count == taken + 1) fail($sformatf("%s: request held through the first change not taken", what));
      if (s_link_up) fail($sformatf("%s: second request taken with the link up", what));
    end
    ll_ctl_valid = 0;
    complete_change(start_done, what);
    phy_keep_rx_lock(0);
    $display("INFO %s: ll_ctl_done %0d cycles after the last request", what, cycle - request_cycle);
    if (done_count != start_done + 1) fail($sformatf("%s: %0d ll_ctl_done pulses, expected one", what, done_count - start_done));
    traffic(150);
  endtask

  localparam int RX_DRAIN_TIMEOUT = 4096;      // cycles from TX idle that the RX drain waits for an EIOS

  // OLD SETS AROUND THE RE-ARM
  // The partner's old stream runs on until each quad's handshake ends, and the PHY drops what is left of it
  // there. A lane that frames on a set whose last bytes arrive just before that point has only part of its
  // next word when the stream stops, and that word must never reach the search of step 5 as a mark.
  // Every lane must start on one set of the partner's stream at the new rate.

  // The partner opens the new rate with an EIEOS, 16 TS1, another EIEOS and 16 TS1 more before TS2 and SDS,
  // so a search that retries still finds an EIEOS. The start is found from the data.
  task automatic open_new_rate(input int start_done, input string what);
    ts_open = 1;
    ts_open_ts1 = 16;
    ts_open_runs = 1;
    rx_open_search = what;
    complete_change(start_done, what);
    ts_open = 0;
    ts_open_ts1 = 2;
    ts_open_runs = 0;
    rx_open_search = "";
    phy_set_rx_cut(0);
    clear_errors();
    wait_rx_start(what);
  endtask

  function automatic bit quad_switched(input int k);
    return status_count[k] != status_base[k] && change_ack[k] === 1'b0;
  endfunction

  // Gen1 to Gen4 with lanes kept locked and no EIOS from the partner, which sends no data from the request
  // on and starts TS1, TS2 and EIEOS without pause a given time after TX idle, until its quad has switched.
  // A SKP ordered set of 1 to 4 SKP symbols, as elastic buffers leave it, leads the training on each lane,
  // so lanes of a quad meet the switch at different points of a set. The RX drain ends on its time-out.
  task automatic old_sets_at_timeout(input real start);
    string what;
    symbol_t os[$];
    int start_done;
    int kind;
    int waited;
    what = $sformatf("Gen4 requested at Gen1 with no EIOS, the partner training from %0.1f ns after TX idle", start);
    $display("INFO %0t: %s", $realtime, what);
    phy_keep_rx_lock(1);
    rx_stop_quiet = 1;
    rx_stop_req = 1;
    waited = 0;
    while (rx_run && !rx_stopped && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (!rx_stopped) fail("RX stream did not reach a block boundary");
    rx_stop_quiet = 0;
    rx_trunc_pending = 1;
    tick(2);
    start_done = done_count;
    ctl_request(3);
    waited = 0;
    while (tx_idle_cycle < 0 && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (tx_idle_cycle < 0) begin
      fail($sformatf("%s: TX never reached electrical idle after the request", what));
      return;
    end
    // training, not queued for the RX check
    release_at(tx_idle_time + start);
    rx_check_off = 1;
    phy_set_rx_cut(1);
    for (int p = 0; p < 16; p++) begin
      phy_push_rx(p, sym(COM, 1'b1, 1'b0));
      repeat (1 + p % 4) phy_push_rx(p, sym(SKP, 1'b1, 1'b0));
    end
    kind = 0;
    waited = 0;
    while (!quads_changed() && waited < 2 * RX_DRAIN_TIMEOUT) begin
      while (phy_rx_pending(0) < 24) begin
        os = kind % 3 == 0 ? ts1(0) : kind % 3 == 1 ? ts2(0) : eieos(0);
        for (int p = 0; p < 16; p++)
          if (!quad_switched(p / 4)) foreach (os[i]) phy_push_rx(p, os[i]);
        kind++;
        if (quad_switched(0)) break;
      end
      tick(1);
      waited++;
    end
    rx_check_off = 0;
    open_new_rate(start_done, what);
    phy_keep_rx_lock(0);
  endtask

  // A PIPE reset of quad 2 takes a Gen3 x16 link down, and the link layer requests Gen5. The partner has
  // ended its data at a block boundary, and sends an EIEOS and an EIOS on the lanes of quads 0, 1 and 3 a
  // given number of cycles after the request is taken, while the drain goes on at once and the quads
  // change rate. Quad 2 is at Gen1 after its reset and receives nothing.
  task automatic old_sets_link_down(input int offset);
    string what;
    symbol_t os[$];
    real start;
    int start_done;
    int taken;
    int waited;
    what = $sformatf("pipe2 reset at Gen3, Gen5 requested, the partner's EIEOS and EIOS %0d cycles after the request", offset);
    $display("INFO %0t: %s", $realtime, what);
    rx_stop_quiet = 1;
    rx_stop_req = 1;
    waited = 0;
    while (rx_run && !rx_stopped && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (!rx_stopped) fail("RX stream did not reach a block boundary");
    rx_stop_quiet = 0;
    @(posedge core_clk);
    #0.15;
    start = $realtime;
    pipe_rst_n[2] = 0;
    rx_trunc_pending = 1;
    tx_trunc_pending = 1;
    idle_check_en = 0;
    release_at(start + 64.0);
    pipe_rst_n[2] = 1;
    phy_reset_model(2);
    for (int p = 8; p < 12; p++) tx_popped[p] = 0;
    start_done = done_count;
    taken = ctl_taken_count;
    ll_ctl_rate = 3'd4;
    ll_ctl_valid = 1;
    while (ctl_taken_count == taken && $realtime - start < 20000.0) tick(1);
    ll_ctl_valid = 0;
    if (ctl_taken_count == taken) begin
      fail($sformatf("%s: request not taken", what));
      return;
    end
    while (cycle < request_cycle + offset) tick(1);
    os = eieos(2);
    phy_set_rx_cut(1);
    for (int p = 0; p < 16; p++)
      if (p / 4 != 2) foreach (os[i]) phy_push_rx(p, os[i]);
    os = eios(2);
    for (int p = 0; p < 16; p++)
      if (p / 4 != 2) foreach (os[i]) phy_push_rx(p, os[i]);
    open_new_rate(start_done, what);
  endtask

  task automatic run_widths();
    int widths [10] = '{1, 1, 2, 2, 4, 4, 8, 8, 16, 16};
    int rates [10] = '{5, 4, 3, 5, 1, 5, 4, 5, 2, 5};
    set_rx_skp_all(256, 3);
    rx_junk = 1;
    tx_random_count = 1;
    tx_os_mix = 1;
    rx_os_mix = 1;
    bring_up();
    for (int i = 0; i < 10; i++) begin
      bit rev;
      rev = i % 2 == 1;
      if (i == 9) reg_write(REG_LINK, 32'h7);
      else set_link(widths[i], (i == 8) ? 1'b1 : rev);
      change_rate(rates[i], 0);
      traffic(rates[i] <= 2 ? 900 : 450);
    end
    same_rate_locked(8, 0);
    same_rate_locked(8, 4);

    // old sets at the re-arm after a time-out, with the partner's sets placed so that a lane of each quad
    // frames on the last whole set before the switch
    configure(0, 16, 0);
    traffic(200);
    old_sets_at_timeout(2400.0);

    // old sets at the re-arm with the link down, placed around the end of the quads' handshakes
    configure(2, 16, 0);
    for (int d = 66; d <= 68; d++) begin
      traffic(100);
      old_sets_link_down(d);
      if (d < 68) configure(2, 16, 0);
    end
    final_flush();
    expect_error(5'd0, "widths");
    finish_run(1, 1);
  endtask

  // LANE LOSING LOCK BEFORE A CHANGE
  // One lane's PHY loses lock in mid-stream and regains it on a block start.
  // The words it missed are lost, so the other lanes stay ahead of it in the
  // deskew and ll_rx data is undefined until the next change. That change,
  // after the partner's EIOS on every lane, must still end and realign the
  // lanes.
  task automatic lock_loss_then_change(input int lane, input int cycles, input int rate);
    logic [31:0] error;
    string what;
    int start_done;
    int waited;
    bit ok;
    what = $sformatf("change to rate %0d after lane %0d lost lock for %0d pclk cycles", rate, lane, cycles);
    $display("INFO %0t: %s", $realtime, what);
    stall_watch = 0;
    rx_check_off = 1;
    phy_drop_rx_lock(lane, cycles);
    traffic(1000);
    reg_read(REG_ERROR, error);
    $display("INFO ERROR %02h after lane %0d lost lock", error[4:0], lane);

    rx_stop_req = 1;
    waited = 0;
    while (rx_run && !rx_stopped && waited < 2000) begin
      tick(1);
      waited++;
    end
    tick(2);
    start_done = done_count;
    ctl_request(rate);
    wait_drain_end(what, ok);
    if (!ok) return;
    rx_check_off = 0;
    rx_trunc_pending = 1;
    complete_change(start_done, what);
    $display("INFO %s: ll_ctl_done %0d cycles after the request", what, cycle - request_cycle);
    traffic(300);
    clear_errors();
    expect_error(5'd0, $sformatf("ERROR after the %s", what));
    stall_watch = 1;
  endtask

  // LATE LANES AT THE WINDOW'S EXPIRY
  // At Gen1 lanes 8 to 15 receive 16 ns and a given number of pclk cycles late, and the partner's EIEOS
  // that opens the new stream is followed straight away by a SKP ordered set of one SKP on lanes 0 to 7 and
  // of more on lanes 8 to 15, as elastic buffers leave it. The late lanes then take their marked words about
  // as many cycles after the early ones as the alignment window lasts. The search may end in a release or
  // in a retry that aligns the lanes on one of the training sets that follow, so the start is found from
  // the data. From there every beat must follow the one before it, and the link must stay up.
  task automatic late_lanes_at_expiry(input int delay, input int long_skp);
    int kept_skew [16];
    int kept_interval;
    longint checked;
    string what;
    what = $sformatf("Gen1 with lanes 8 to 15 late by 4 symbols and %0d pclk cycles, SKP sets of 1 and %0d after the EIEOS",
                     delay, long_skp);
    $display("INFO %0t: %s", $realtime, what);
    kept_skew = rx_skew;
    kept_interval = rx_skp_interval;
    rx_skp_interval = 400;
    for (int p = 0; p < 16; p++) begin
      rx_skew[p] = p < 8 ? 0 : 4;
      rx_open_skp[p] = p < 8 ? 1 : long_skp;
      phy_set_rx_delay(p, p < 8 ? 0 : delay);
    end
    ts_open = 1;
    rx_open_search = what;
    change_rate(0, 0);
    checked = rx_checked;
    ts_open = 0;
    rx_open_search = "";
    for (int p = 0; p < 16; p++) begin
      rx_open_skp[p] = 0;
      phy_set_rx_delay(p, 0);
    end
    rx_skew = kept_skew;
    rx_skp_interval = kept_interval;
    for (int n = 0; n < 200; n++) begin
      tick(1);
      if (!s_link_up) begin
        fail($sformatf("%s: ll_ctl_link_up fell %0d cycles after ll_ctl_done", what, n + 31));
        return;
      end
    end
    wait_rx_start(what);
    if (rx_checked - checked < 16 * 16)
      fail($sformatf("%s: only %0d RX bytes in the 230 cycles after ll_ctl_done", what, rx_checked - checked));
  endtask

  // SKP SETS OF DIFFERENT LENGTHS AROUND THE FRAMING SET
  // Lanes 8 to 15 receive late by the link skew of the rate, 18 ns at Gen1 and 8 ns at Gen2, and the
  // partner puts a SKP ordered set before every other training set. The PHYs deliver one as COM and one
  // SKP on lanes 0 to 7 and five on lanes 8 to 15, the next the other way round. The late lanes so fall
  // four symbols further behind for two sets and then catch up, which keeps their shift since lock within
  // four symbols, and a framing set has the SKP set of different lengths either just before it or one set
  // earlier. A change from Gen2 to Gen1 has its opening EIEOS right after the handshakes, where it meets the
  // re-arm, and a SKP set of 1 and 5 after the EIEOS alone. The search then starts at points swept over a
  // set at core resets during Gen1 training, and at changes to Gen2 whose lanes gain lock later and later
  // into the partner's opening. Every lane must start on the same set, so the start found from the data
  // must be one position of the partner's stream, and the link must come up.
  int skp_shift_step = 0;                 // place of the next set in the four

  function automatic int skp_shift_length(input int p, input int step);
    int early [4] = '{1, 0, 5, 0};
    if (early[step % 4] == 0) return 0;
    return p >= 8 ? 6 - early[step % 4] : early[step % 4];
  endfunction

  task automatic skp_shift_lanes(input bit on);
    for (int p = 0; p < 16; p++) begin
      rx_skew[p] = on && p >= 8 ? 4 : 0;
      rx_skp_len[p] = 3;
      rx_open_skp[p] = on ? skp_shift_length(p, 0) : 0;
      rx_os_skp[p].delete();
    end
  endtask

  function automatic void skp_shift_queue(input int sets);
    for (int p = 0; p < 16; p++) begin
      rx_os_skp[p].delete();
      for (int n = 0; n < sets; n++) rx_os_skp[p].push_back(skp_shift_length(p, skp_shift_step + n));
    end
  endfunction

  function automatic void skp_shift_used(input int sets);
    skp_shift_step = (skp_shift_step + sets - rx_os_skp[0].size()) % 4;
    for (int p = 0; p < 16; p++) rx_os_skp[p].delete();
  endfunction

  // The partner's opening is an EIEOS, four TS1 and two TS2, with SKP sets among them when sets is 6.
  task automatic skp_shift_change(input int rate, input int unlock, input int sets);
    string what;
    string where;
    string start;
    where = "among the training sets";
    if (sets == 0) where = "after the EIEOS";
    start = $sformatf("lock %0d pclk cycles into the opening", unlock);
    if (unlock < 0) start = "the EIEOS right after the handshakes";
    what = $sformatf("Gen%0d to Gen%0d with lanes 8 to 15 late by %0d ns and SKP sets of 1 and 5 %s, %s", cur_rate + 1,
                     rate + 1, rate == 0 ? 18 : 8, where, start);
    $display("INFO %0t: %s", $realtime, what);
    for (int p = 8; p < 16; p++) phy_set_rx_delay(p, rate == 0 ? 1 : 0);
    skp_shift_step = 1;
    skp_shift_queue(sets);
    phy_set_rx_resume(1);
    rx_open_after_ack = 0.0;
    rx_open_unlock = unlock;
    ts_open = 1;
    ts_open_ts1 = 4;
    rx_open_search = what;
    change_rate(rate, 0);
    ts_open = 0;
    ts_open_ts1 = 2;
    rx_open_search = "";
    rx_open_unlock = -1;
    rx_open_after_ack = -1.0;
    phy_set_rx_resume(-1);
    wait_rx_start(what);
    skp_shift_used(sets);
  endtask

  // The partner trains with TS1, TS2 and EIEOS through a core reset, and stops 150 ns after the release.
  // The release is placed a given time after the start of a set on logical lane 0 that the late lanes
  // reach unshifted and that comes before a SKP set of 1 and 5, so every SKP set that shifts the late
  // lanes comes after the release.
  task automatic skp_shift_core_reset(input real phase);
    real release_time;
    int start_done;
    int waited;
    int step;
    bit resumed;
    string what;
    what = $sformatf("core reset at Gen1 with lanes 8 to 15 late by 18 ns and SKP sets of 1 and 5 among the training sets, release %0.0f ns into a set",
                     phase);
    $display("INFO %0t: %s", $realtime, what);
    skp_shift_queue(24);
    rx_train = 1;
    rx_train_ts = 1;
    rx_train_tag = 1;
    waited = 0;
    while ((rx_train_tag || phy_rx_tag_time(0) < 0.0) && waited < 500) begin
      tick(1);
      waited++;
    end
    if (rx_train_tag || phy_rx_tag_time(0) < 0.0) begin
      fail($sformatf("%s: no set left the PHY", what));
      return;
    end
    release_time = phy_rx_tag_time(0) + phase;
    for (step = skp_shift_step + 23 - rx_tag_skp_left; step % 4 != 3; step++)
      release_time += 64.0 + (skp_shift_length(0, step + 1) > 0 ? 4.0 * (1 + skp_shift_length(0, step + 1)) : 0.0);
    while (release_time < $realtime + 70.0) release_time += 288.0;
    #(release_time - 64.0 - $realtime);
    @(negedge core_clk);
    core_rst_n = 0;
    tx_new_epoch(1, cur_rate, 16, 0);
    link_width_reg = 16;
    link_rev_reg = 0;
    skp_reg_set(32'h1720049C, tx_epoch_bytes);
    idle_check_en = 0;
    in_change = 0;
    start_done = done_count;
    release_at(release_time);
    sync_start(what);
    core_rst_n = 1;
    waited = 0;
    resumed = 0;
    while (done_count == start_done && waited < 4000) begin
      tick(1);
      waited++;
      if ($realtime > release_time + 150.0) rx_train = 0;
      if (!resumed && $realtime > release_time + 350.0) begin
        rx_gen.os_block(ts1(cur_rate));
        rx_gen.os_block(ts2(cur_rate));
        resumed = 1;
      end
    end
    if (done_count == start_done) fail($sformatf("%s: no ll_ctl_done within %0d cycles", what, waited));
    rx_train = 0;
    rx_train_ts = 0;
    tick(1);
    idle_check_en = 1;
    wait_rx_start(what);
    skp_shift_used(24);
  endtask

  int skp_shift_interval = 0;

  task automatic skp_shift_begin();
    skp_shift_interval = rx_skp_interval;
    rx_skp_interval = 0;
    skp_shift_lanes(1);
  endtask

  task automatic skp_shift_end();
    skp_shift_lanes(0);
    for (int p = 8; p < 16; p++) phy_set_rx_delay(p, 0);
    rx_skp_interval = skp_shift_interval;
  endtask

  task automatic run_skew();
    for (int k = 0; k < 4; k++) phy_set_clock(k, real'($urandom_range(999)), 0);
    rx_skp_interval = 40;
    for (int p = 0; p < 16; p++) rx_skp_len[p] = 1 + (p + seed) % 5;
    set_rx_skew_spread(4);

    // The late lanes' marks reach the deskew in the cycle of the window's expiry only at some phases of
    // quads 2 and 3, so these are fixed.
    phy_set_clock(2, 400.0, 0);
    phy_set_clock(3, 400.0, 0);
    bring_up();

    // Gen1: the late lanes' marks in the cycle of the window's expiry
    late_lanes_at_expiry(2, 4);

    stall_watch = 1;
    reg_write(REG_SKP, {16'd64, 16'd48});
    change_rate(1, 0);
    traffic(1000);
    measure_tx_skew(4);
    rx_count_mismatch(1 + seed % 15);

    // Gen2 to Gen1: lanes 8 to 15 late by 18 ns, SKP sets of 1 and 5 after the EIEOS
    stall_watch = 0;
    late_lanes_at_expiry(1, 5);

    // SKP sets of 1 and 5 around the framing set: Gen1 to Gen2 with lock at the opening, Gen2 to Gen1 with
    // the EIEOS right after the handshakes, core resets at Gen1
    skp_shift_begin();
    skp_shift_change(1, 0, 6);
    skp_shift_change(0, -1, 0);
    for (int i = 0; i < 3; i++) skp_shift_core_reset(32.0 * i);
    skp_shift_end();

    // Gen2: core reset with the partner training, quads 2 and 3 receiving 8 ns late and SKP sets alike
    for (int p = 0; p < 16; p++) begin
      rx_skp_len[p] = 3;
      rx_skew[p] = p < 8 ? 0 : 4;
    end
    change_rate(1, 0);
    for (int i = 0; i < 2; i++) core_reset_training(62.0 + 2.0 * i, 32.0);

    // SKP sets of 1 and 5 around the framing set: Gen2 to Gen2 with lock later into the opening
    skp_shift_begin();
    for (int c = 1; c < 3; c++) skp_shift_change(1, 12 * c, 6);
    skp_shift_end();
    reg_write(REG_SKP, {16'd64, 16'd48});
    stall_watch = 1;

    for (int p = 0; p < 16; p++) rx_skp_len[p] = 8 + 4 * ((p + seed) % 5);
    set_rx_skew_spread(20);
    rx_skp_interval = 64;
    change_rate(4, 0);
    traffic(800);
    measure_tx_skew(4);
    for (int p = 0; p < 16; p++) rx_skp_len[p] = 8 * (1 + (p + seed) % 3);
    set_rx_skew_spread(40);
    lock_loss_then_change((3 + seed) % 16, 50, 5);
    traffic(800);
    measure_tx_skew(4);
    $display("FIGURE tx_lane_skew_ps %0.0f", tx_skew_max_high);
    $display("FIGURE tx_lane_skew_low_ps %0.0f", tx_skew_max_low);
    if (tx_skew_samples == 0) fail("no TX skew sample");
    stall_watch = 0;
    $display("INFO ll_rx_stall_left at least %0d over %0d cycles with skewed lanes", stall_least, stall_samples);
    if (stall_samples < 1000) fail($sformatf("ll_rx_stall_left sampled in only %0d cycles with the link up", stall_samples));
    if (stall_least < 48) fail($sformatf("ll_rx_stall_left fell to %0d with ready high and skewed lanes, expected at least 48", stall_least));
    final_flush();
    expect_error(5'd0, "skew");
    finish_run(1, 1);
  endtask

  task automatic run_ppm(input int ppm);
    int cycles;
    cycles = 12000;
    void'($value$plusargs("ppm_cycles=%d", cycles));
    for (int k = 0; k < 4; k++) phy_set_clock(k, real'($urandom_range(999)), ppm);
    set_rx_skp_all(1024, 16);
    bring_up();
    configure(5, 16, 0);
    traffic(cycles);
    expect_error(5'd0, "ppm at Gen6");
    // Each lane of a quad reports its own drops, so the two runs overflow
    // lanes at different places in their quads. One run ends the trial with
    // a core reset, the other with a change to Gen4.
    rx_overflow_one_lane(ppm > 0 ? 8 : 5, ppm > 0 ? -1 : 3);
    if (ppm > 0) configure(3, 16, 0);
    traffic(1200);
    final_flush();
    expect_error(5'd0, "ppm");
    finish_run(1, 1);
  endtask

  // RX FIFO OVERFLOW ON ONE LANE
  // The core clock is slowed by 0.5% at Gen6, so every RX FIFO takes more
  // than its gearbox reads. The bench puts a SKP ordered set every 125
  // blocks into every lane but one, which then alone overflows and must set
  // ERROR.rx_fifo_overflow. TX gets a short SKP interval to keep up. RX
  // checks pause, because the lanes no longer agree, and a core reset ends
  // the trial, or a change to the given rate (-1 for the reset). The lanes
  // that kept their words stand ahead in the deskew at that change's drain,
  // which must end all the same.
  task automatic rx_overflow_one_lane(input int lane, input int rate);
    logic [31:0] error;
    real low;
    int waited;
    int start_done;
    bit ok;
    rx_check_off = 1;
    reg_write(REG_SKP, {16'd512, 16'd64});
    for (int k = 0; k < 4; k++) phy_set_rx_skp(k, 0, 16, 16, 16, 16);
    rx_spare_blocks = 0;
    rx_spare_lane = lane;
    low = core_low;
    core_low = low + 0.003;
    waited = 0;
    do begin
      tick(64);
      waited += 64;
      reg_read(REG_ERROR, error);
    end while (!error[3] && waited < 8000);
    core_low = low;
    rx_spare_lane = -1;
    $display("INFO RX FIFO overflow on lane %0d alone after %0d cycles (ERROR %02h)", lane, waited, error[4:0]);
    if (!error[3]) fail($sformatf("ERROR.rx_fifo_overflow not set within %0d cycles of lane %0d receiving more than its FIFO passes", waited, lane));

    // The lanes now hold backlogs of different lengths. Each stream ends
    // with an EIOS at a block boundary and drains, so that the EIEOS after
    // the reset starts a PIPE word on every lane and no lane starves behind
    // the others.
    rx_stop_req = 1;
    waited = 0;
    while (!rx_stopped && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (rate >= 0) begin
      tick(2);
      start_done = done_count;
      ctl_request(rate);
      wait_drain_end($sformatf("change to rate %0d after the RX overflow", rate), ok);
      if (!ok) return;
      rx_check_off = 0;
      rx_trunc_pending = 1;
      complete_change(start_done, $sformatf("change to rate %0d after the RX overflow", rate));
      traffic(200);
      clear_errors();
      expect_error(5'd0, "after the RX overflow and a change");
      return;
    end
    while (rx_pending_most() > 0 && waited < 4000) begin
      tick(1);
      waited++;
    end
    if (rx_pending_most() > 0) fail("RX streams did not drain after the overflow trial");
    u_phy0.rx_release();
    u_phy1.rx_release();
    u_phy2.rx_release();
    u_phy3.rx_release();
    core_reset_pulse(0);
    rx_check_off = 0;
    recover_after_core_reset("core reset after the RX overflow");
    traffic(200);
    expect_error(5'd0, "after the RX overflow and a core reset");
  endtask

  // RX BYTE COUNT MISMATCH
  // One lane takes a SKP ordered set one symbol early, and every other lane
  // takes the set after it one symbol early. Each time the word before the
  // set is one byte shorter on one side, while the SKP marks still meet at
  // the same pop, so only the count check can see it. The lanes then frame
  // alike again. The bench takes those beats by logical lane 0's count
  // without comparing them, which leaves every lane's queue where its own
  // stream stands once both sets have passed.
  task automatic rx_count_mismatch(input int logical);
    logic [31:0] error;
    int lane;
    int first;
    int least;
    int waited;
    lane = physical_lane(logical, rx_width, rx_rev);
    if (!is_8b10b(rx_rate) || (rx_skp_interval - 1) % 5 == 0)
      fail($sformatf("bench: a SKP set one symbol early moves a word boundary at rate %0d, interval %0d", rx_rate, rx_skp_interval));
    expect_error(5'd0, "ERROR before the byte-count mismatch");

    // Lanes drain at different speeds with SKP sets of different lengths, so
    // the first set is chosen two ahead of the lane that is furthest on.
    first = 0;
    for (int p = 0; p < 16; p++)
      if (lane_active(p, rx_width, rx_rev) && phy_rx_skp_count(p) > first) first = phy_rx_skp_count(p);
    first += 2;
    rx_count_skip = 1;
    for (int p = 0; p < 16; p++)
      if (lane_active(p, rx_width, rx_rev)) phy_lead_rx_skp(p, p == lane ? first : first + 1);
    waited = 0;
    do begin
      tick(1);
      waited++;
      least = first + 1;
      for (int p = 0; p < 16; p++)
        if (lane_active(p, rx_width, rx_rev) && phy_rx_skp_count(p) < least) least = phy_rx_skp_count(p);
    end while (least <= first && waited < 2000);
    if (least <= first) fail("byte-count mismatch: a lane did not reach its early SKP set within 2000 cycles");

    // the words framed before the second set are still on their way to ll_rx
    tick(150);
    rx_count_skip = 0;
    reg_read(REG_ERROR, error);
    reg_checks++;
    $display("INFO byte-count mismatch from logical lane %0d: ERROR %02h", logical, error[4:0]);
    if (error[4:0] !== 5'h02)
      fail($sformatf("ERROR %02h after a byte-count mismatch from logical lane %0d, expected rx_align alone", error[4:0], logical));
    clear_errors();
    traffic(300);
    expect_error(5'd0, "ERROR after the byte-count mismatch");
  endtask

  task automatic run_resets();
    int rates [2] = '{5, 2};
    set_rx_skp_all(512, 16);
    // quads a quarter of max_pclk apart, so that a one-cycle order on core_clk reaches some quads and not others
    for (int k = 0; k < 4; k++) phy_set_clock(k, 250.0 * k, 0);
    u_fabric.start(60);
    bring_up();
    skp_test_value = 32'h0400_0200;
    reg_write(REG_SKP, skp_test_value);

    // core resets at Gen2 with the partner sending and quads 2 and 3 receiving 8 ns late, the release
    // placed at six phases of the partner's 32 ns EIEOS period, closer together than that skew
    for (int p = 8; p < 16; p++) rx_skew[p] = 4;
    configure(1, 16, 0);
    for (int i = 0; i < 6; i++) core_reset_partner_sending(32.0 * i / 6.0);
    for (int p = 8; p < 16; p++) rx_skew[p] = 0;

    foreach (rates[r]) begin
      configure(rates[r], 16, 0);
      traffic(300);

      // core reset alone, SKP written in the first cycle after it
      $display("INFO %0t: core reset at rate %0d", $realtime, cur_rate);
      core_reset_pulse(1);
      recover_after_core_reset("core reset");
      reg_expect(REG_SKP, 32'hFFFFFFFF, skp_test_value, "SKP written in the first cycle after core reset");
      traffic(300);

      // each PIPE reset alone, rate change requested in the first cycle after it
      for (int k = 0; k < 4; k++) begin
        control_when_down = r == 1 && k >= 2;
        if (control_when_down) $display("INFO %0t: pipe%0d reset at rate %0d, CONTROL written while the link is down", $realtime, k, cur_rate);
        else $display("INFO %0t: pipe%0d reset at rate %0d", $realtime, k, cur_rate);
        pipe_reset_pulse(k, rates[r]);
        control_when_down = 0;
        reg_expect(REG_ERROR, 32'h1F, 32'h10, $sformatf("ERROR.quad_reset after pipe%0d reset", k));
        clear_errors();
        expect_error(5'd0, "ERROR after clearing quad_reset");
        traffic(250);
      end

      // fabric reset alone, link traffic must not notice
      $display("INFO %0t: fabric reset", $realtime);
      @(posedge fabric_clk);
      #0.05;
      fabric_rst_n = 0;
      #64.0;
      @(posedge fabric_clk);
      #0.05;
      fabric_rst_n = 1;
      u_fabric.force_valid = 1;
      traffic(300);

      // core reset with the partner silent at the kept rate, Gen1 requested during the start
      if (r == 0) begin
        $display("INFO %0t: core reset at rate %0d with the partner silent", $realtime, cur_rate);
        core_reset_pulse(0);
        silent_start_to_gen1();
        traffic(60);
      end
    end

    // all resets together
    $display("INFO %0t: all resets together", $realtime);
    begin
      real start;
      int start_done;
      @(posedge core_clk);
      #0.15;
      start = $realtime;
      core_rst_n = 0;
      fabric_rst_n = 0;
      pipe_rst_n = '0;
      rx_run = 0;
      tx_new_epoch(1, 0, 16, 0);
      link_width_reg = 16;
      link_rev_reg = 0;
      skp_reg_set(32'h1720049C, tx_epoch_bytes);
      idle_check_en = 0;
      in_change = 0;
      release_at(start + 64.0);
      core_rst_n = 1;
      pipe_rst_n = '1;
      @(posedge fabric_clk);
      #0.05;
      fabric_rst_n = 1;
      u_fabric.force_valid = 1;
      for (int k = 0; k < 4; k++) phy_reset_model(k);
      for (int p = 0; p < 16; p++) tx_popped[p] = 0;
      cur_rate = 0;
      recover_after_core_reset("all resets");
      clear_errors();
      configure(2, 16, 0);
      traffic(200);
    end

    // core reset swept over consecutive cycles around a TX FIFO write at Gen3
    $display("INFO %0t: core reset swept at rate %0d", $realtime, cur_rate);
    for (int d = 0; d < 8; d++) begin
      longint taken;
      taken = tx_bytes_total;
      while (tx_bytes_total == taken) tick(1);
      if (d > 0) tick(d);
      core_reset_pulse(0);
      recover_after_core_reset($sformatf("core reset swept, offset %0d", d));
      traffic(120);
    end

    // PIPE reset of quad 1 swept over consecutive cycles
    $display("INFO %0t: pipe1 reset swept at rate %0d", $realtime, cur_rate);
    for (int d = 0; d < 4; d++) begin
      longint taken;
      taken = tx_bytes_total;
      while (tx_bytes_total == taken) tick(1);
      if (d > 0) tick(d);
      pipe_reset_pulse(1, 2);
      clear_errors();
      traffic(120);
    end

    // PIPE reset of quad 3 while its RX FIFOs still hold the opening EIEOS
    $display("INFO %0t: pipe3 reset during the EIEOS at rate 0", $realtime);
    pipe_reset_during_eieos(3, 0, 95.0);
    reg_expect(REG_ERROR, 32'h1F, 32'h10, "ERROR after the pipe3 reset during the EIEOS");
    clear_errors();
    traffic(200);

    // core reset swept over the edges around the quads' order to change rate, which comes 12 or 13 cycles
    // after the RX drain can end, on the way from Gen4 to Gen2
    configure(3, 16, 0);
    traffic(100);
    for (int d = 11; d < 17; d++) core_reset_at_rate_go(d);

    // core reset at three points of the handshakes with the PHYs late, from Gen4 to Gen3 and from Gen2 to Gen4
    begin
      int from_rates [2] = '{3, 1};
      int to_rates [2] = '{2, 3};
      foreach (from_rates[i])
        for (int point = 0; point < 3; point++) begin
          if (cur_rate != from_rates[i]) configure(from_rates[i], 16, 0);
          traffic(100);
          core_reset_in_handshakes(to_rates[i], point, 0);
        end
    end
    final_flush();
    expect_error(5'd0, "resets");
    if (u_fabric.words_checked == 0) fail("no feed-through word compared");
    if (u_fabric.edge_words < 3) fail($sformatf("the word at the third edge after a fabric reset release was compared after %0d of 3 releases", u_fabric.edge_words));
    if (core_held_checks < 100) fail($sformatf("ports checked in core reset in only %0d cycles", core_held_checks));
    if (control_down_writes != 2) fail($sformatf("CONTROL written while the link was down %0d times, expected 2", control_down_writes));
    $display("INFO one rate checked in %0d cycles with TX running after the core resets in the handshakes", one_rate_checks);
    if (one_rate_checks == 0) fail("no cycle with TX running after a core reset in the handshakes was checked");
    finish_run(1, 1);
  endtask

  // RX DRAIN WITH READY HELD LOW
  // The partner ends its stream with an EIOS, and the link layer requests a
  // change of rate and width and holds ll_rx_ready low, as far as the
  // allowance lets it, for a given number of cycles from the request. Every
  // word before the EIOS must still leave on ll_rx with the old width's byte
  // count before the quads change, and none may be lost.
  task automatic drain_ready_held(input int rate, input int width, input int hold);
    int start_done;
    int waited;
    set_link(width, 0);
    rx_stop_req = 1;
    waited = 0;
    while (rx_run && !rx_stopped && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (!rx_stopped) fail("RX stream did not reach a block boundary");
    tick(2);
    start_done = done_count;
    ready_hold_until = cycle + hold + 2;
    ready_mode = READY_HOLD;
    ctl_request(rate);
    ready_hold_until = request_cycle + hold;
    complete_change(start_done, $sformatf("change to rate %0d x%0d with ll_rx_ready low for %0d cycles", rate, width, hold));
    ready_mode = READY_ON;
    $display("INFO ll_rx_ready held low %0d cycles from the request, change to rate %0d x%0d done %0d cycles after it",
             hold, rate, width, cycle - request_cycle);
    traffic(60);
  endtask

  // RX DRAIN WITH THE ALLOWANCE KEPT TO THE LETTER
  // After the partner's EIOS the link layer requests a change and keeps
  // ll_rx_ready low in every cycle in which ll_rx_stall_left is above zero,
  // for as long as the drain lasts. The change must still end, and every
  // word before the EIOS must leave on ll_rx.
  task automatic drain_stall_kept(input int rate);
    string what;
    int start_done;
    int waited;
    bit ok;
    what = $sformatf("change from rate %0d to %0d with ll_rx_ready low while ll_rx_stall_left is above zero", cur_rate, rate);
    rx_stop_req = 1;
    waited = 0;
    while (rx_run && !rx_stopped && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (!rx_stopped) fail("RX stream did not reach a block boundary");
    tick(2);
    start_done = done_count;
    ready_hold_until = cycle + 1000000;
    ready_mode = READY_HOLD;
    ctl_request(rate);
    wait_drain_end(what, ok);
    ready_mode = READY_ON;
    if (!ok) return;
    $display("INFO %s: quads changed %0d cycles after the request", what, cycle - request_cycle);
    complete_change(start_done, what);
    traffic(150);
  endtask

  // RX DRAIN WITH A LATE EIOS
  // The partner keeps sending after the request and ends its stream with an
  // EIOS that reaches the pins close to the 4,096-cycle time-out of the RX
  // drain, counted from TX idle at the pins. Words left in the RX path when
  // the drain ends may be lost, but none may leave on ll_rx after the drain
  // or with the new width's byte count.
  task automatic drain_late_eios(input int rate, input int width, input int offset);
    int start_done;
    int waited;
    real tag;
    set_link(width, 0);
    rx_stop_late = 1;
    start_done = done_count;
    ctl_request(rate);
    waited = 0;
    while (tx_idle_cycle < 0 && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (tx_idle_cycle < 0) fail("late EIOS: TX never reached electrical idle after the request");
    while (cycle < tx_idle_cycle + offset) tick(1);
    rx_tag_eios = 1;
    rx_stop_req = 1;
    rx_stop_late = 0;
    rx_trunc_pending = 1;
    while (rx_run && !rx_stopped) tick(1);
    rx_tag_eios = 0;
    waited = 0;
    while (phy_rx_tag_time(physical_lane(0, rx_width, rx_rev)) < 0.0 && waited < 200) begin
      tick(1);
      waited++;
    end
    tag = phy_rx_tag_time(physical_lane(0, rx_width, rx_rev));
    $display("INFO late EIOS reached logical lane 0 %0.0f cycles after the request, %0.0f after TX idle",
             (tag - request_time) / period_ns, (tag - tx_idle_time) / period_ns);
    complete_change(start_done, $sformatf("change to rate %0d x%0d with the partner's EIOS late", rate, width));
    traffic(60);
  endtask

  // EIOS AFTER THE RX DRAIN
  // At Gen3 the link layer requests the rate in force, and the partner ends its stream with no EIOS, so the
  // RX drain ends on its time-out. The partner's EIOS then arrives ten cycles after TX restarts, in step 5,
  // before the EIEOS on which the link comes up, so it counts for no drain. In the next change, to Gen4,
  // the partner goes on sending for 600 cycles after TX idle and ends with no EIOS. The RX drain must then
  // wait 4,096 cycles from the end of the TX drain before the quads change, and deliver every word the
  // partner sent except the partial word that only an EIOS would flush (up to 4 bytes a lane).
  task automatic eios_after_drain();
    string what;
    symbol_t os[$];
    int start_done;
    int waited;
    longint idle_cycle;
    logic [2:0] rate_before;
    what = "Gen3 requested at Gen3 with no EIOS, the partner's EIOS ten cycles after TX restarts";
    $display("INFO %0t: %s", $realtime, what);
    rx_stop_quiet = 1;
    rx_stop_req = 1;
    waited = 0;
    while (rx_run && !rx_stopped && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (!rx_stopped) fail("RX stream did not reach a block boundary");
    rx_stop_quiet = 0;
    rx_trunc_pending = 1;
    tick(2);
    start_done = done_count;
    ctl_request(cur_rate);
    waited = 0;
    while (!tx_restarted && waited < 8000) begin
      tick(1);
      waited++;
    end
    if (!tx_restarted) begin
      fail($sformatf("%s: TX did not restart within %0d cycles of the request", what, waited));
      return;
    end

    // late EIOS
    tick(10);
    os = eios(rx_rate);
    for (int l = 0; l < rx_width; l++) begin
      int p;
      p = physical_lane(l, rx_width, rx_rev);
      phy_tag_rx(p);
      foreach (os[i]) phy_push_rx(p, os[i]);
    end
    waited = 0;
    while (phy_rx_tag_time(physical_lane(0, rx_width, rx_rev)) < 0.0 && waited < 200) begin
      tick(1);
      waited++;
    end
    tick(40);
    complete_change(start_done, what);
    traffic(200);

    // change with no EIOS after it
    what = "Gen4 requested with no EIOS after a change whose EIOS came in its step 5";
    $display("INFO %0t: %s", $realtime, what);
    rate_before = pipe_rate[0];
    rx_stop_late = 1;
    start_done = done_count;
    ctl_request(3);
    waited = 0;
    while (tx_idle_cycle < 0 && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (tx_idle_cycle < 0) begin
      fail($sformatf("%s: TX never reached electrical idle after the request", what));
      return;
    end
    idle_cycle = tx_idle_cycle;
    while (cycle < idle_cycle + 600) tick(1);
    rx_stop_quiet = 1;
    rx_stop_req = 1;
    rx_stop_late = 0;
    while (rx_run && !rx_stopped) tick(1);
    rx_stop_quiet = 0;
    while (pipe_rate[0] === rate_before && cycle - idle_cycle <= RX_DRAIN_TIMEOUT + 200) tick(1);
    if (pipe_rate[0] === rate_before) begin
      fail($sformatf("%s: quads not changed %0d cycles after TX idle, the RX drain's time-out is %0d cycles",
                     what, cycle - idle_cycle, RX_DRAIN_TIMEOUT));
      return;
    end
    $display("INFO %s: quads changed rate %0d cycles after TX idle", what, cycle - idle_cycle);
    if (cycle - idle_cycle < RX_DRAIN_TIMEOUT)
      fail($sformatf("%s: quads changed rate %0d cycles after TX idle, before the RX drain's time-out of %0d cycles",
                     what, cycle - idle_cycle, RX_DRAIN_TIMEOUT));
    for (int l = 0; l < rx_width; l++)
      if (exp_rx[l].size() > 4) begin
        fail($sformatf("%s: %0d bytes of logical lane %0d sent before the change were discarded by the RX drain",
                       what, exp_rx[l].size(), l));
        break;
      end
    rx_trunc_pending = 1;
    complete_change(start_done, what);
    traffic(60);
  endtask

  // EIOS BEFORE A RELOCK
  // The partner ends its stream with an EIOS, which every lane takes after its framing set, stays in
  // electrical idle for 250 ns and starts a new stream at the same rate, so every lane loses lock and frames
  // again in mid-stream. RX data are undefined from there to the next change, and the EIOS of the old stream
  // must not count for that change's drain.
  task automatic partner_relock(input string what);
    int waited;
    rx_stop_req = 1;
    waited = 0;
    while (rx_run && !rx_stopped && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (!rx_stopped) fail($sformatf("%s: RX stream did not reach a block boundary", what));
    waited = 0;
    while (exp_rx[0].size() != 0 && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (exp_rx[0].size() != 0) fail($sformatf("%s: the partner's EIOS did not leave on ll_rx", what));
    rx_check_off = 1;
    #250.0;
    tick(1);
    u_phy0.rx_restart();
    u_phy1.rx_restart();
    u_phy2.rx_restart();
    u_phy3.rx_restart();
    start_rx_epoch(cur_rate, cur_width, cur_rev, 1);
    traffic(200);
  endtask

  // The partner sends its EIOS on the new stream before the link layer requests a change, so the RX drain
  // ends on it, well before its time-out.
  task automatic eios_after_relock(input int rate);
    string what;
    int start_done;
    bit ok;
    what = $sformatf("change from rate %0d to %0d after a relock, the partner's EIOS on the new stream", cur_rate, rate);
    $display("INFO %0t: %s", $realtime, what);
    partner_relock(what);
    rx_stop_req = 1;
    while (rx_run && !rx_stopped) tick(1);
    tick(2);
    start_done = done_count;
    ctl_request(rate);
    wait_drain_end(what, ok);
    if (!ok) return;
    $display("INFO %s: quads changed %0d cycles after TX idle", what, cycle - tx_idle_cycle);
    rx_check_off = 0;
    rx_trunc_pending = 1;
    complete_change(start_done, what);
    clear_errors();
    traffic(60);
  endtask

  // The partner sends no EIOS on the new stream and goes on sending after the request, so the RX drain must
  // wait for its time-out, 4,096 cycles from TX idle, before the quads change. The partner's old stream is
  // cut where each quad's handshake ends, and the link must come up at the new rate.
  task automatic no_eios_after_relock(input int rate);
    string what;
    int start_done;
    int waited;
    logic [2:0] rate_before;
    what = $sformatf("change from rate %0d to %0d after a relock, no EIOS on the new stream", cur_rate, rate);
    $display("INFO %0t: %s", $realtime, what);
    partner_relock(what);
    rate_before = pipe_rate[0];
    rx_stop_late = 1;
    start_done = done_count;
    ctl_request(rate);
    waited = 0;
    while (tx_idle_cycle < 0 && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (tx_idle_cycle < 0) begin
      fail($sformatf("%s: TX never reached electrical idle after the request", what));
      return;
    end
    while (pipe_rate[0] === rate_before && pipe_rate[1] === rate_before && pipe_rate[2] === rate_before &&
           pipe_rate[3] === rate_before && cycle - tx_idle_cycle <= RX_DRAIN_TIMEOUT + 400) tick(1);
    if (pipe_rate[0] === rate_before && pipe_rate[1] === rate_before && pipe_rate[2] === rate_before &&
        pipe_rate[3] === rate_before) begin
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      fail($sformatf("%s: quads not changed %0d cycles after TX idle, the RX drain's time-out is %0d cycles (STATUS %08h, ll_ctl_ready %b)",
                     what, cycle - tx_idle_cycle, RX_DRAIN_TIMEOUT, status, ll_ctl_ready));
      return;
    end
    $display("INFO %s: quads changed rate %0d cycles after TX idle", what, cycle - tx_idle_cycle);
    if (cycle - tx_idle_cycle < RX_DRAIN_TIMEOUT)
      fail($sformatf("%s: quads changed rate %0d cycles after TX idle, before the RX drain's time-out of %0d cycles",
                     what, cycle - tx_idle_cycle, RX_DRAIN_TIMEOUT));
    rx_run = 0;
    rx_stop_late = 0;
    phy_set_rx_cut(1);
    rx_check_off = 0;
    rx_trunc_pending = 1;
    complete_change(start_done, what);
    phy_set_rx_cut(0);
    clear_errors();
    traffic(60);
  endtask

  task automatic run_stall();
    int stall_start;
    set_rx_skp_all(1024, 16);
    bring_up();
    configure(1, 16, 0);
    traffic(200);
    if (s_stall < 48) fail($sformatf("ll_rx_stall_left %0d at Gen2 from an empty deskew, expected at least 48", s_stall));
    configure(5, 16, 0);
    traffic(200);
    if (s_stall < 48) fail($sformatf("ll_rx_stall_left %0d at Gen6 from an empty deskew, expected at least 48", s_stall));
    reg_expect(REG_STALL, 32'h7F, {25'd0, s_stall}, "STALL register against ll_rx_stall_left");

    // exactly the allowance
    stall_start = s_stall;
    stall_done = 0;
    stall_low_cycles = 0;
    ready_mode = READY_STALL_EXACT;
    while (!stall_done) tick(1);
    ready_mode = READY_ON;
    $display("INFO exact stall: ready low for %0d cycles from an allowance of %0d", stall_low_cycles, stall_start);
    if (stall_low_cycles < stall_start) fail("stall shorter than the allowance");
    traffic(200);
    expect_error(5'd0, "stall within the allowance");

    // one cycle beyond
    stall_done = 0;
    stall_extra = 1;
    stall_low_cycles = 0;
    rx_drop_allowed = 1;
    ready_mode = READY_STALL_BEYOND;
    while (!stall_done) tick(1);
    ready_mode = READY_ON;
    traffic(200);
    if (rx_drops_seen != 1) fail($sformatf("one cycle beyond the allowance dropped %0d words, expected one on every lane", rx_drops_seen));
    rx_drop_allowed = 0;
    reg_expect(REG_ERROR, 32'h1F, 32'h01, "ERROR.rx_drop after a stall one cycle too long");
    clear_errors();
    expect_error(5'd0, "ERROR after clearing rx_drop");

    // repeated short stalls within the allowance
    ready_mode = READY_SHORT_STALLS;
    traffic(2000);
    ready_mode = READY_ON;
    traffic(200);
    expect_error(5'd0, "repeated short stalls");

    // RX drains with the allowance kept to the letter, from Gen6, Gen3, Gen4 and Gen5 in turn
    for (int r = 2; r <= 5; r++) drain_stall_kept(r);

    // RX drain with ready held low, then with the partner's EIOS at the drain's time-out from lanes
    // skewed by up to 5 ns
    set_rx_skew_spread(20);
    drain_ready_held(4, 4, 4400);
    for (int p = 0; p < 16; p++) rx_skew[p] = 0;
    drain_late_eios(3, 16, 4096 - 28);
    expect_error(5'd0, "RX drains across width changes");

    // an EIOS that arrives in step 5 of a change ended by its time-out
    configure(2, 16, 0);
    eios_after_drain();
    expect_error(5'd0, "EIOS after the RX drain");

    // an EIOS before the lanes relock on a new stream, with and without the partner's EIOS on that stream
    eios_after_relock(2);
    no_eios_after_relock(1);
    expect_error(5'd0, "changes after a relock");
    final_flush();
    finish_run(1, 1);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    int start_done;
    int changes;

    // reset values, ID read in the first cycle after core reset
    for (int k = 0; k < 4; k++) pipe_rst_n[k] = 1;
    core_rst_n = 1;
    fabric_rst_n = 1;
    first_access_edge();
    u_ahb.address_now(REG_ID, 1'b0, 3'd2);
    u_ahb.read_data(data);
    reg_checks++;
    if (data !== 32'h4C535031 || u_ahb.protocol_errors > 0)
      fail($sformatf("ID read at the third edge after core reset release gave %08h (%s), expected 4C535031 with one wait state",
                     data, u_ahb.last_error));
    reg_expect(REG_LINK, 32'hFFFFFFFF, 32'h00000004, "LINK reset value");
    reg_expect(REG_SKP, 32'hFFFFFFFF, 32'h1720049C, "SKP reset value");
    reg_expect(REG_CONTROL, 32'hFFFFFFFF, 32'h0, "CONTROL reads zero");
    reg_expect(REG_ERROR, 32'hFFFFFFFF, 32'h0, "ERROR reset value");
    reg_expect(REG_STATUS, 32'h7, 32'h0, "STATUS rate after reset");
    tick(40);
    reg_expect(REG_STALL, 32'hFFFFFF80, 32'h0, "STALL upper bits");

    // read and write
    for (int i = 0; i < 8; i++) begin
      value = $urandom;
      ahb_write(REG_LINK, value);
      reg_expect(REG_LINK, 32'h107, value, "LINK written");
      value = $urandom;
      ahb_write(REG_SKP, value);
      reg_expect(REG_SKP, 32'hFFFFFFFF, value, "SKP written");
    end
    ahb_write(REG_LINK, 32'h4);
    ahb_write(REG_SKP, 32'h1720049C);
    u_ahb.write_then_read(REG_LINK, 32'h103, data);
    reg_checks++;
    if (data[8:0] !== 9'h103) fail($sformatf("LINK read right after its write gave %08h", data));
    ahb_write(REG_LINK, 32'h4);
    ahb_write(REG_ID, 32'hFFFFFFFF);
    reg_expect(REG_ID, 32'hFFFFFFFF, 32'h4C535031, "ID after a write");
    ahb_write(REG_STATUS, 32'hFFFFFFFF);
    reg_expect(REG_STATUS, 32'h7, 32'h0, "STATUS after a write");

    // unmapped addresses, other sizes, idle and deselected transfers
    ahb_write(12'h01C, 32'hFFFFFFFF);
    ahb_write(12'h800, 32'hFFFFFFFF);
    reg_expect(12'h01C, 32'hFFFFFFFF, 32'h0, "unmapped 01C");
    reg_expect(12'h020, 32'hFFFFFFFF, 32'h0, "unmapped 020");
    reg_expect(12'h800, 32'hFFFFFFFF, 32'h0, "unmapped 800");
    reg_expect(12'hFFC, 32'hFFFFFFFF, 32'h0, "unmapped FFC");
    reg_expect(REG_LINK, 32'hFFFFFFFF, 32'h4, "LINK after unmapped writes");
    reg_expect(REG_SKP, 32'hFFFFFFFF, 32'h1720049C, "SKP after unmapped writes");
    reg_read(REG_ID, data, 3'd0);
    reg_checks++;
    if (data !== 32'h0) fail($sformatf("byte read of ID gave %08h", data));
    reg_read(REG_ID, data, 3'd1);
    reg_checks++;
    if (data !== 32'h0) fail($sformatf("halfword read of ID gave %08h", data));
    ahb_write(REG_LINK, 32'h2, 3'd0);
    ahb_write(REG_SKP, 32'h0, 3'd1);
    u_ahb.write_inactive(REG_LINK, 32'h1, 0);
    u_ahb.write_inactive(REG_LINK, 32'h1, 1);
    reg_expect(REG_LINK, 32'hFFFFFFFF, 32'h4, "LINK after byte, idle and deselected writes");
    reg_expect(REG_SKP, 32'hFFFFFFFF, 32'h1720049C, "SKP after a halfword write");

    // link up at Gen5
    set_rx_skp_all(1024, 16);
    bring_up();
    configure(4, 16, 0);
    traffic(200);
    expect_status_up("STATUS with the link up");

    // STATUS busy and LINK written during a change, request held into step 5
    // The request stays valid from before the change. It must wait for the
    // TX restart, and the change it starts then must use the LINK value
    // written during the first one.
    rx_stop_req = 1;
    while (rx_run && !rx_stopped) tick(1);
    start_done = done_count;
    changes = ctl_taken_count;
    ll_ctl_rate = 3'd4;
    ll_ctl_valid = 1;
    begin
      int waited;
      waited = 0;
      while (ctl_taken_count == changes && waited < 5000) begin
        tick(1);
        waited++;
      end
    end
    if (ctl_taken_count == changes) fail("rate change request to 4 not taken");
    reg_expect(REG_STATUS, 32'h18, 32'h08, "STATUS busy during a change");
    set_link(8, 0);
    ahb_write(REG_CONTROL, 32'h1);
    if (ctl_taken_count != changes + 1 || tx_restarted)
      fail("bench: TX restarted before LINK was written during the change");
    begin
      int waited;
      waited = 0;
      while (ctl_taken_count == changes + 1 && waited < 8000) begin
        tick(1);
        waited++;
      end
    end
    ll_ctl_valid = 0;
    if (ctl_taken_count != changes + 2) fail("request held through a change not taken after TX restarted");
    if (done_count != start_done) fail("ll_ctl_done for a change ended by a request taken in its step 5");
    complete_change(start_done, "change taken in step 5 of one with LINK written during it");
    if (cur_width != 8) fail($sformatf("change taken in step 5: width %0d, expected the 8 written to LINK", cur_width));
    traffic(300);
    if (done_count != start_done + 1) fail($sformatf("%0d ll_ctl_done pulses for two changes, the first ended by a take in step 5",
                                                     done_count - start_done));
    reg_expect(REG_LINK, 32'h107, 32'h003, "LINK after changes");

    // CONTROL restart in mid-traffic
    tx_idle_seen = 0;
    ahb_write(REG_CONTROL, 32'h1);
    begin
      int waited;
      waited = 0;
      while (tx_idle_seen == 0 && waited < 500) begin
        tick(1);
        waited++;
      end
      if (tx_idle_seen == 0) fail("CONTROL restart: active lanes never entered electrical idle");
    end
    tx_new_epoch(1, cur_rate, cur_width, cur_rev);
    traffic(400);
    reg_expect(REG_CONTROL, 32'hFFFFFFFF, 32'h0, "CONTROL reads zero after a restart");

    // W1C, and hardware setting against the clearing write
    // The clearing write is started at successive points around one drop.
    for (int d = 0; d < 10; d++) begin
      longint ready_back;
      stall_done = 0;
      stall_extra = 1;
      rx_drop_allowed = 1;
      rx_drops_seen = 0;
      ready_mode = READY_STALL_BEYOND;
      if (d < 6) begin
        while (ll_rx_stall_left > 5 - d && !stall_done) tick(1);
      end else begin
        while (!stall_done) tick(1);
        tick(d - 6);
      end
      ahb_write(REG_ERROR, 32'h1);
      while (!stall_done) tick(1);
      ready_mode = READY_ON;
      ready_back = cycle;
      tick(20);
      reg_read(REG_ERROR, data);
      clear_errors();
      while (cycle - ready_back < RX_DROP_SHOW_CYCLES) tick(1);
      if (rx_drops_seen != 1)
        fail($sformatf("clearing trial %0d: %0d words dropped within %0d cycles of ready returning, expected one on every lane",
                       d, rx_drops_seen, RX_DROP_SHOW_CYCLES));
      else w1c_pattern.push_back(data[0]);
      rx_drop_allowed = 0;
      tick(100);
    end
    begin
      string text;
      int falls;
      text = "";
      falls = 0;
      foreach (w1c_pattern[i]) begin
        text = {text, w1c_pattern[i] ? "1" : "0"};
        if (i > 0 && w1c_pattern[i] != w1c_pattern[i-1]) falls++;
      end
      $display("INFO rx_drop after a clearing write at successive offsets: %s", text);
      if (w1c_pattern.size() < 10) fail($sformatf("only %0d of 10 clearing trials saw a drop", w1c_pattern.size()));
      else begin
        if (w1c_pattern[0] != 1) fail("ERROR.rx_drop lost when set after the clearing write");
        if (w1c_pattern[w1c_pattern.size()-1] != 0) fail("ERROR.rx_drop not cleared by a write of one after the drop");
        if (falls > 1) fail($sformatf("ERROR.rx_drop against its clearing write is not monotonic: %s", text));
      end
    end
    expect_error(5'd0, "ERROR after W1C");
    ahb_write(REG_ERROR, 32'h0);
    expect_error(5'd0, "ERROR after writing zero");

    // STATUS through a PIPE reset and a core reset in the handshakes of a change from Gen2 to Gen4
    configure(1, 16, 0);
    traffic(100);
    pipe_reset_in_handshakes(2, 3, 114.0);
    configure(1, 16, 0);
    traffic(100);
    core_reset_in_handshakes(3, 0, 1);
    $display("INFO STATUS judged in %0d reads through the handshakes", status_polls);
    if (status_polls < 100) fail($sformatf("STATUS judged in only %0d reads through the handshakes", status_polls));
    final_flush();
    finish_run(1, 1);
  endtask

  task automatic run_feedthrough();
    tx_gap = 1;
    for (int k = 0; k < 4; k++) pipe_rst_n[k] = 1;
    core_rst_n = 1;
    @(posedge fabric_clk);
    #0.05;
    fabric_rst_n = 1;
    u_fabric.start(100);
    u_fabric.force_valid = 1;
    repeat (400) @(posedge fabric_clk);
    u_fabric.valid_percent = 60;
    repeat (1200) @(posedge fabric_clk);
    for (int i = 0; i < 4; i++) begin
      repeat ($urandom_range(5, 40)) @(posedge fabric_clk);
      #($urandom_range(20, 700) / 1000.0);
      fabric_rst_n = 0;
      #64.0;
      @(posedge fabric_clk);
      #0.05;
      fabric_rst_n = 1;
      u_fabric.force_valid = 1;
      repeat (200) @(posedge fabric_clk);
    end
    u_fabric.valid_percent = 100;
    repeat (200) @(posedge fabric_clk);
    if (u_fabric.words_checked < 1000) fail($sformatf("only %0d feed-through words compared", u_fabric.words_checked));
    if (u_fabric.edge_words < 5) fail($sformatf("the word at the third edge after a release was compared after %0d of 5 releases", u_fabric.edge_words));
    scan_capture_check();
    finish_run(0, 0);
  endtask

  // SCAN CAPTURE
  // With scan_mode high and scan_en low every clock root takes scan_clk, and
  // the feed-through ranks capture on its rising edges: a word presented
  // after one edge leaves at fab_s_* after the third edge that follows and
  // stays there until the fourth. Each word is presented 1 ns after an edge
  // and fab_s_* is read 1 ns after and 1 ns before each edge. The PIPE sides
  // are held in reset and their checks paused, because their clocks also run
  // on scan_clk. Every pipe pclk must follow scan_clk there, including a
  // quad whose slow branch drove pclk when scan_mode rose.
  task automatic scan_capture_check();
    logic [523:0] word [$];
    logic [523:0] seen;
    int checks;
    u_fabric.stop();
    u_phy0.set_checks(0);
    u_phy1.set_checks(0);
    u_phy2.set_checks(0);
    u_phy3.set_checks(0);
    pipe_rst_n = '0;
    #20.0;
    scan_en = 0;
    scan_mode = 1;
    #20.0;
    checks = 0;
    for (int e = 0; e < 12; e++) begin
      logic [523:0] w;
      scan_clk = 1;
      #1.0;
      for (int k = 0; k < 4; k++)
        if (pclk[k] !== 1'b1) fail($sformatf("scan capture: pipe%0d_pclk is %b 1 ns after scan_clk edge %0d", k, pclk[k], e));
      if (e >= 3) begin
        seen = {fab_s_valid, fab_s_data, fab_s_last, fab_s_id, fab_s_resp};
        if (seen !== word[e - 3]) fail($sformatf("scan capture: fab_s_* after scan_clk edge %0d is not the word presented after edge %0d", e, e - 3));
        checks++;
      end
      for (int i = 0; i < 16; i++) w[32*i +: 32] = $urandom;
      w[523:512] = {1'b1, 11'($urandom)};
      word.push_back(w);
      u_fabric.present(w);
      #4.0;
      scan_clk = 0;
      #4.0;
      for (int k = 0; k < 4; k++)
        if (pclk[k] !== 1'b0) fail($sformatf("scan capture: pipe%0d_pclk is %b 4 ns after scan_clk fell", k, pclk[k]));
      if (e >= 3) begin
        seen = {fab_s_valid, fab_s_data, fab_s_last, fab_s_id, fab_s_resp};
        if (seen !== word[e - 3]) fail($sformatf("scan capture: fab_s_* moved before scan_clk edge %0d", e + 1));
        checks++;
      end
      #1.0;
    end
    scan_mode = 0;
    $display("INFO scan capture: %0d feed-through samples on scan_clk", checks);
    if (checks != 18) fail("scan capture: too few samples");
  endtask

  // Starves the TX FIFOs and requests a change to the same rate a given
  // number of cycles later, resuming the beats with the request as a link
  // layer must. Whichever comes first, the change must be taken and the
  // stream after it must be exact, with no second restart.
  int underrun_meet_delay [$];

  task automatic underrun_meets_request(input int offset);
    int start_done;
    int taken;
    int waited;
    rx_stop_req = 1;
    waited = 0;
    while (rx_run && !rx_stopped && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (!rx_stopped) fail("RX stream did not reach a block boundary");
    tick(2);
    start_done = done_count;
    taken = ctl_taken_count;
    tx_trunc_pending = 1;
    tx_gap = 1;
    tick(offset);
    ll_ctl_rate = 3'(cur_rate);
    ll_ctl_valid = 1;
    tx_gap = 0;
    waited = 0;
    while (ctl_taken_count == taken && waited < 5000) begin
      tick(1);
      waited++;
    end
    ll_ctl_valid = 0;
    if (ctl_taken_count == taken) fail($sformatf("underrun with a request %0d cycles after the gap: request not taken", offset));
    underrun_meet_delay.push_back(waited);
    complete_change(start_done, $sformatf("change requested %0d cycles into a TX gap", offset));
    traffic(150);
    clear_errors();
  endtask

  task automatic run_underrun();
    int waited;
    int gap_cycle;
    int fall_delay;
    set_rx_skp_all(1024, 16);
    bring_up();
    configure(5, 16, 0);
    traffic(300);
    fall_delay = -1;
    for (int n = 0; n < 3; n++) begin
      longint low_start;
      tx_gap = 1;
      tx_idle_seen = 0;
      gap_cycle = int'(cycle);
      low_start = tx_ready_low_count;
      waited = 0;
      while (tx_idle_seen == 0 && waited < 3000) begin
        tick(1);
        waited++;
        if (fall_delay < 0 && n == 0 && tx_ready_low_count > low_start) fall_delay = int'(cycle) - gap_cycle;
      end
      if (tx_idle_seen == 0) fail("TX underrun: active lanes never entered electrical idle");

      // wait for the restart to pass, so that no beat of the new stream is flushed
      begin
        longint low_base;
        low_base = tx_ready_low_count;
        waited = 0;
        while (waited < 200 && !(tx_ready_low_count > low_base && s_tx_ready)) begin
          tick(1);
          waited++;
          if (fall_delay < 0 && n == 0 && tx_ready_low_count > low_start) fall_delay = int'(cycle) - gap_cycle;
        end
      end
      tx_new_epoch(1, cur_rate, cur_width, cur_rev);
      tx_gap = 0;
      traffic(300);
      reg_expect(REG_ERROR, 32'h1F, 32'h04, "ERROR.tx_underrun after a gap in ll_tx_valid");
      clear_errors();
      measure_tx_skew(3);
      traffic(200);

      // the third underrun is on a x4 link reversed onto quad 3 alone
      if (n == 1) set_link(4, 1);
      if (n == 2) set_link(16, 0);
      change_rate(n == 0 ? 3 : 5, 0);
      traffic(300);
    end

    // underrun and rate-change request in the same cycle
    if (fall_delay < 0) fail("TX underrun: ll_tx_ready never fell after the gap");
    $display("INFO ll_tx_ready fell %0d cycles after the TX gap began", fall_delay);
    for (int d = fall_delay - 5; d <= fall_delay + 1; d++) underrun_meets_request(d < 0 ? 0 : d);
    begin
      string text;
      text = "";
      foreach (underrun_meet_delay[i]) text = {text, $sformatf(" %0d", underrun_meet_delay[i])};
      $display("INFO request offsets %0d to %0d after the gap waited%s cycles", fall_delay - 5, fall_delay + 1, text);
    end
    final_flush();
    expect_error(5'd0, "underrun");
    if (handshake_checks == 0) fail("no rate-change handshake checked");
    $display("INFO TX skew after restarts %0.0f ps (high rate)", tx_skew_max_high);
    finish_run(1, 1);
  endtask

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low = period_ns - core_high;
    forever begin
      #(core_high) core_clk = 1;
      #(core_low) core_clk = 0;
    end
  end

  initial forever begin
    #0.417 fabric_clk = 1;
    #0.416 fabric_clk = 0;
  end

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    finish_fail($sformatf("watchdog after %0.0f ns in run %s", watchdog_ns, test_name));
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("bench_fault=%s", bench_fault));
    trace_on = $test$plusargs("rate_trace");
    void'($urandom(seed));
    for (int p = 0; p < 16; p++) begin
      rx_skp_len[p] = 16;
      rx_skew[p] = 0;
      tag_out[p] = 0;
      epoch_base[p] = 0;
      epoch_base_known[p] = 0;
      tx_popped[p] = 0;
      trunc[p] = 0;
      pad_left[p] = 0;
    end
    for (int e = 0; e < TRACE_SLOTS; e++) begin
      trace_tx_rate[e] = 0;
      trace_rx_rate[e] = 0;
      for (int p = 0; p < 16; p++) begin
        trace_tx_sent[e][p] = 0;
        trace_tx_received[e][p] = 0;
        trace_rx_sent[e][p] = 0;
        trace_rx_received[e][p] = 0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      status_count[k] = 0;
      status_base[k] = 0;
      ok_all_time[k] = 0.0;
      ack_prev[k] = 0;
      status_seen[k] = '0;
      rate_prev[k] = '0;
      pclk_last[k] = 0.0;
      hs_quiet[k] = 0;
      rate_moving[k] = 0;
      trace_armed[k] = 0;
      trace_last_word[k] = 0.0;
      trace_rise[k] = 0.0;
      trace_fall[k] = 0.0;
      trace_fast[k] = 0;
    end
    tx_new_epoch(1, 0, 16, 0);
    $display("INFO run %s seed %0d core period %0.4f ns", test_name, seed, period_ns);
    #100.0;
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "rates": run_rates();
      "widths": run_widths();
      "skew": run_skew();
      "ppm_plus": run_ppm(600);
      "ppm_minus": run_ppm(-600);
      "resets": run_resets();
      "stall": run_stall();
      "registers": run_registers();
      "feedthrough": run_feedthrough();
      "underrun": run_underrun();
      default: finish_fail($sformatf("unknown run %s", test_name));
    endcase
  end

endmodule
