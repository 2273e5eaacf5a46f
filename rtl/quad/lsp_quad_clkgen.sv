// Quad clock generator: test mux, divide-by-2 and glitch-free pclk mux.
module lsp_quad_clkgen (
  input  logic pipe_max_pclk,
  input  logic pipe_rst_n,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic select_fast,     // rate controller register, max_pclk domain
  output logic max_pclk,        // root after the test mux
  output logic clkgen_rst_n,
  output logic pclk,
  output logic clock_selected
);

  localparam logic [3:0] DIVIDER_START = 4'd6;
  localparam logic [3:0] START_DONE = 4'd15;

  logic       clkgen_run_q;
  logic       restart;
  logic [3:0] start_count_q;
  logic       divider_rst_n;
  logic       mux_run;
  logic       select_eff;
  logic       divider_run_q;
  logic       divider_clk;
  logic       divider_q;
  logic       pclk_div2;
  logic       fast_request;
  logic       slow_request_q;
  logic       fast_enable_sync1;
  logic       fast_enable_sync2;
  logic       slow_enable_sync1;
  logic       slow_enable_sync2;
  logic       slow_enable;
  logic       fast_clk;
  logic       slow_clk;
  logic       clock_selected_q;

  // ROOT AND RESET
  lsp_clock_mux u_test_mux (
    .clk0    (pipe_max_pclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (max_pclk)
  );

  lsp_reset_sync u_reset_sync (
    .clk    (max_pclk),
    .arst_n (pipe_rst_n),
    .rst_n  (clkgen_rst_n)
  );

  // START SEQUENCE
  // The count restarts at the first max_pclk edge of every reset and runs
  // while the reset is held, so pclk is back on the divided branch before the
  // pclk side leaves reset. Both gates stay closed until the count ends: the
  // divider is held low, then started, and both enable synchronizers settle
  // before the select is applied.
  always_ff @(posedge max_pclk) begin
    clkgen_run_q <= clkgen_rst_n;
  end

  assign restart = clkgen_run_q && !clkgen_rst_n;

  // The clear stays in the else branch because restart is unknown at
  // power-up. Simulation then clears the count, and silicon may start from
  // any count, which also reaches START_DONE well inside the reset.
  always_ff @(posedge max_pclk) begin
    if (!restart) begin
      if (start_count_q != START_DONE) begin
        start_count_q <= start_count_q + 4'd1;
      end
    end else begin
      start_count_q <= 4'd0;
    end
  end

  assign divider_rst_n = (start_count_q >= DIVIDER_START);
  assign mux_run = (start_count_q == START_DONE);
  assign select_eff = select_fast | scan_mode;

  // DIVIDER
  // The divider stops once the undivided branch alone drives pclk. It runs in
  // reset so that the divider register is held low.
  always_ff @(posedge max_pclk) begin
    if (!clkgen_rst_n) begin
      divider_run_q <= 1'b1;
    end else begin
      divider_run_q <= !(mux_run && select_eff && fast_enable_sync2 && !slow_enable_sync2);
    end
  end

  lsp_clock_gate u_div_clock_gate (
    .clk         (max_pclk),
    .enable      (divider_run_q),
    .test_enable (scan_mode),
    .gclk        (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (!divider_rst_n) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= !divider_q;
    end
  end

  // In shift the divided branch carries the shift clock, so the slow enable
  // synchronizers are clocked like every other register.
  lsp_clock_mux u_div_gate (
    .clk0    (divider_q),
    .clk1    (max_pclk),
    .select  (scan_mode),
    .clk_out (pclk_div2)
  );

  // GLITCH-FREE MUX
  assign fast_request = mux_run && select_eff && !slow_enable_sync2;

  always_ff @(negedge max_pclk) begin
    fast_enable_sync1 <= fast_request;
    fast_enable_sync2 <= fast_enable_sync1;
  end

  // The slow request leaves a falling-edge register because pclk_div2 falls
  // on a rising edge of max_pclk, where the request's own inputs change.
  always_ff @(negedge max_pclk) begin
    slow_request_q <= mux_run && !select_eff && !fast_enable_sync2;
  end

  always_ff @(negedge pclk_div2) begin
    slow_enable_sync1 <= slow_request_q;
    slow_enable_sync2 <= slow_enable_sync1;
  end

  // scan_mode closes the slow gate because the divider register shifts then
  assign slow_enable = slow_enable_sync2 && !scan_mode;

  lsp_clock_gate u_fast_gate (
    .clk         (max_pclk),
    .enable      (fast_enable_sync2),
    .test_enable (scan_mode),
    .gclk        (fast_clk)
  );

  lsp_clock_gate u_slow_gate (
    .clk         (pclk_div2),
    .enable      (slow_enable),
    .test_enable (1'b0),
    .gclk        (slow_clk)
  );

  lsp_clock_or u_pclk_or (
    .clk0    (fast_clk),
    .clk1    (slow_clk),
    .clk_out (pclk)
  );

  // CLOCK SELECTED
  always_ff @(posedge max_pclk) begin
    if (!mux_run) begin
      clock_selected_q <= 1'b0;
    end else begin
      clock_selected_q <= clock_selected_q || fast_enable_sync2 || slow_enable_sync2;
    end
  end

  assign clock_selected = clock_selected_q;

endmodule
