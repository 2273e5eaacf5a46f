`timescale 1ns/1ps
// Four-state reset simulation: no control output of the top is unknown after reset.
module lsp_reset_tb;

  // PORTS
  logic pipe0_max_pclk;
  logic pipe0_rst_n;
  logic pipe0_pclk;
  logic [2:0] pipe0_rate;
  logic [1:0] pipe0_width;
  logic pipe0_pclk_change_ack;
  logic [3:0] pipe0_pclk_change_ok;
  logic [3:0] pipe0_phy_status;
  logic [255:0] pipe0_tx_data;
  logic [31:0] pipe0_tx_datak;
  logic [3:0] pipe0_tx_data_valid;
  logic [3:0] pipe0_tx_start_block;
  logic [7:0] pipe0_tx_sync_header;
  logic [3:0] pipe0_tx_elec_idle;
  logic [255:0] pipe0_rx_data;
  logic [31:0] pipe0_rx_datak;
  logic [3:0] pipe0_rx_valid;
  logic [3:0] pipe0_rx_data_valid;
  logic [3:0] pipe0_rx_start_block;
  logic [7:0] pipe0_rx_sync_header;
  logic pipe1_max_pclk;
  logic pipe1_rst_n;
  logic pipe1_pclk;
  logic [2:0] pipe1_rate;
  logic [1:0] pipe1_width;
  logic pipe1_pclk_change_ack;
  logic [3:0] pipe1_pclk_change_ok;
  logic [3:0] pipe1_phy_status;
  logic [255:0] pipe1_tx_data;
  logic [31:0] pipe1_tx_datak;
  logic [3:0] pipe1_tx_data_valid;
  logic [3:0] pipe1_tx_start_block;
  logic [7:0] pipe1_tx_sync_header;
  logic [3:0] pipe1_tx_elec_idle;
  logic [255:0] pipe1_rx_data;
  logic [31:0] pipe1_rx_datak;
  logic [3:0] pipe1_rx_valid;
  logic [3:0] pipe1_rx_data_valid;
  logic [3:0] pipe1_rx_start_block;
  logic [7:0] pipe1_rx_sync_header;
  logic pipe2_max_pclk;
  logic pipe2_rst_n;
  logic pipe2_pclk;
  logic [2:0] pipe2_rate;
  logic [1:0] pipe2_width;
  logic pipe2_pclk_change_ack;
  logic [3:0] pipe2_pclk_change_ok;
  logic [3:0] pipe2_phy_status;
  logic [255:0] pipe2_tx_data;
  logic [31:0] pipe2_tx_datak;
  logic [3:0] pipe2_tx_data_valid;
  logic [3:0] pipe2_tx_start_block;
  logic [7:0] pipe2_tx_sync_header;
  logic [3:0] pipe2_tx_elec_idle;
  logic [255:0] pipe2_rx_data;
  logic [31:0] pipe2_rx_datak;
  logic [3:0] pipe2_rx_valid;
  logic [3:0] pipe2_rx_data_valid;
  logic [3:0] pipe2_rx_start_block;
  logic [7:0] pipe2_rx_sync_header;
  logic pipe3_max_pclk;
  logic pipe3_rst_n;
  logic pipe3_pclk;
  logic [2:0] pipe3_rate;
  logic [1:0] pipe3_width;
  logic pipe3_pclk_change_ack;
  logic [3:0] pipe3_pclk_change_ok;
  logic [3:0] pipe3_phy_status;
  logic [255:0] pipe3_tx_data;
  logic [31:0] pipe3_tx_datak;
  logic [3:0] pipe3_tx_data_valid;
  logic [3:0] pipe3_tx_start_block;
  logic [7:0] pipe3_tx_sync_header;
  logic [3:0] pipe3_tx_elec_idle;
  logic [255:0] pipe3_rx_data;
  logic [31:0] pipe3_rx_datak;
  logic [3:0] pipe3_rx_valid;
  logic [3:0] pipe3_rx_data_valid;
  logic [3:0] pipe3_rx_start_block;
  logic [7:0] pipe3_rx_sync_header;
  logic ll_tx_valid;
  logic ll_tx_ready;
  logic [639:0] ll_tx_data;
  logic [79:0] ll_tx_k;
  logic [79:0] ll_tx_os;
  logic [6:0] ll_tx_bytes;
  logic [4:0] ll_tx_skp_ok;
  logic ll_rx_valid;
  logic ll_rx_ready;
  logic [639:0] ll_rx_data;
  logic [79:0] ll_rx_k;
  logic [79:0] ll_rx_os;
  logic [6:0] ll_rx_bytes;
  logic [6:0] ll_rx_stall_left;
  logic ll_ctl_valid;
  logic [2:0] ll_ctl_rate;
  logic ll_ctl_ready;
  logic ll_ctl_done;
  logic ll_ctl_link_up;
  logic [2:0] ll_ctl_rate_now;
  logic ahb_hsel;
  logic ahb_hwrite;
  logic ahb_hready;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic fab_n_valid;
  logic [511:0] fab_n_data;
  logic fab_n_last;
  logic [7:0] fab_n_id;
  logic [1:0] fab_n_resp;
  logic fab_s_valid;
  logic [511:0] fab_s_data;
  logic fab_s_last;
  logic [7:0] fab_s_id;
  logic [1:0] fab_s_resp;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;
  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;
  lsp_top dut (.*);

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #0.3125 core_clk = !core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    forever #0.4167 fabric_clk = !fabric_clk;
  end

  // The four max PCLKs share a frequency with unrelated phases.
  initial begin
    pipe0_max_pclk = 1'b0;
    forever #0.5 pipe0_max_pclk = !pipe0_max_pclk;
  end

  initial begin
    pipe1_max_pclk = 1'b0;
    #0.13;
    forever #0.5 pipe1_max_pclk = !pipe1_max_pclk;
  end

  initial begin
    pipe2_max_pclk = 1'b0;
    #0.29;
    forever #0.5 pipe2_max_pclk = !pipe2_max_pclk;
  end

  initial begin
    pipe3_max_pclk = 1'b0;
    #0.41;
    forever #0.5 pipe3_max_pclk = !pipe3_max_pclk;
  end

  // IDLE INPUTS
  initial begin
    {pipe0_pclk_change_ok, pipe0_phy_status, pipe0_rx_data, pipe0_rx_datak, pipe0_rx_valid, pipe0_rx_data_valid, pipe0_rx_start_block, pipe0_rx_sync_header} = '0;
    {pipe1_pclk_change_ok, pipe1_phy_status, pipe1_rx_data, pipe1_rx_datak, pipe1_rx_valid, pipe1_rx_data_valid, pipe1_rx_start_block, pipe1_rx_sync_header} = '0;
    {pipe2_pclk_change_ok, pipe2_phy_status, pipe2_rx_data, pipe2_rx_datak, pipe2_rx_valid, pipe2_rx_data_valid, pipe2_rx_start_block, pipe2_rx_sync_header} = '0;
    {pipe3_pclk_change_ok, pipe3_phy_status, pipe3_rx_data, pipe3_rx_datak, pipe3_rx_valid, pipe3_rx_data_valid, pipe3_rx_start_block, pipe3_rx_sync_header} = '0;
    {ll_tx_valid, ll_tx_data, ll_tx_k, ll_tx_os, ll_tx_bytes, ll_tx_skp_ok, ll_rx_ready, ll_ctl_valid, ll_ctl_rate} = '0;
    {ahb_hsel, ahb_hwrite, ahb_haddr, ahb_htrans, ahb_hsize, ahb_hwdata} = '0;
    ahb_hready = 1'b1;
    {fab_n_valid, fab_n_data, fab_n_last, fab_n_id, fab_n_resp} = '0;
    {scan_clk, scan_mode, scan_en, scan_in} = '0;
  end

  // CHECKS
  int passed = 0;
  int failed = 0;
  int pclk_edges [4];

  always @(posedge pipe0_pclk) pclk_edges[0]++;
  always @(posedge pipe1_pclk) pclk_edges[1]++;
  always @(posedge pipe2_pclk) pclk_edges[2]++;
  always @(posedge pipe3_pclk) pclk_edges[3]++;

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      failed++;
      $display("FAIL  %s is unknown: %b", name, value);
    end else begin
      passed++;
    end
  endtask

  // Data and its byte count are qualified by their valid bits and are left out.
  task automatic check_outputs(input string when);
    $display("checking control outputs %s", when);
    expect_known("ll_tx_ready", ll_tx_ready);
    expect_known("ll_rx_valid", ll_rx_valid);
    expect_known("ll_rx_stall_left", ll_rx_stall_left);
    expect_known("ll_ctl_ready", ll_ctl_ready);
    expect_known("ll_ctl_done", ll_ctl_done);
    expect_known("ll_ctl_link_up", ll_ctl_link_up);
    expect_known("ll_ctl_rate_now", ll_ctl_rate_now);
    expect_known("ahb_hreadyout", ahb_hreadyout);
    expect_known("ahb_hresp", ahb_hresp);
    expect_known("fab_s_valid", fab_s_valid);
    expect_known("pipe0 control", {pipe0_rate, pipe0_width, pipe0_pclk_change_ack, pipe0_tx_data_valid, pipe0_tx_start_block, pipe0_tx_sync_header, pipe0_tx_elec_idle});
    expect_known("pipe1 control", {pipe1_rate, pipe1_width, pipe1_pclk_change_ack, pipe1_tx_data_valid, pipe1_tx_start_block, pipe1_tx_sync_header, pipe1_tx_elec_idle});
    expect_known("pipe2 control", {pipe2_rate, pipe2_width, pipe2_pclk_change_ack, pipe2_tx_data_valid, pipe2_tx_start_block, pipe2_tx_sync_header, pipe2_tx_elec_idle});
    expect_known("pipe3 control", {pipe3_rate, pipe3_width, pipe3_pclk_change_ack, pipe3_tx_data_valid, pipe3_tx_start_block, pipe3_tx_sync_header, pipe3_tx_elec_idle});
    for (int quad = 0; quad < 4; quad++) begin
      if (pclk_edges[quad] < 8) begin
        failed++;
        $display("FAIL  pipe%0d_pclk made %0d edges", quad, pclk_edges[quad]);
      end else begin
        passed++;
      end
    end
  endtask

  // SEQUENCE
  // Every reset is held for its minimum length from a start where every
  // register is unknown.
  initial begin
    {core_rst_n, fabric_rst_n, pipe0_rst_n, pipe1_rst_n, pipe2_rst_n, pipe3_rst_n} = '0;
    #64;
    {core_rst_n, fabric_rst_n, pipe0_rst_n, pipe1_rst_n, pipe2_rst_n, pipe3_rst_n} = '1;
    #100;
    pclk_edges = '{default: 0};
    #20;
    check_outputs("after all resets");

    pipe2_rst_n = 1'b0;
    #64;
    pipe2_rst_n = 1'b1;
    #100;
    pclk_edges = '{default: 0};
    #20;
    check_outputs("after a PIPE reset of quad 2");

    core_rst_n = 1'b0;
    #64;
    core_rst_n = 1'b1;
    #100;
    pclk_edges = '{default: 0};
    #20;
    check_outputs("after a core reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
