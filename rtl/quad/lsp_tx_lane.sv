// Transmit path of one lane: input register, scrambler, gearbox FIFOs and PIPE gearbox.
module lsp_tx_lane
  import lsp_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [2:0]  core_rate,
  input  logic [3:0]  lane_number,

  input  logic        word_valid,
  input  logic [39:0] word_data,
  input  logic [4:0]  word_k,
  input  logic [4:0]  word_os,
  input  logic [2:0]  word_count,
  input  logic [2:0]  word_skp,

  input  logic        tx_start,
  input  logic        tx_drain,
  output logic        room,
  output logic        tx_idle,
  output logic        underrun,

  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic [2:0]  pclk_rate,
  input  logic        pclk_lane_active,
  input  logic        release_ok,
  output logic        fifo_ready,

  output logic [63:0] pipe_tx_data,
  output logic [7:0]  pipe_tx_datak,
  output logic        pipe_tx_data_valid,
  output logic        pipe_tx_start_block,
  output logic [1:0]  pipe_tx_sync_header,
  output logic        pipe_tx_elec_idle
);

  localparam int ENTRY_WIDTH = 52;      // data, k, block type, count, SKP position
  localparam int DEPTH_LOG2 = 4;        // two FIFOs of 16 words
  localparam int LEVEL_WIDTH = DEPTH_LOG2 + 1;
  localparam logic [LEVEL_WIDTH:0] ROOM_LIMIT = 25;  // 32 words less six free, less the word at the input

  // INPUT REGISTER
  logic        start_q;
  logic        drain_q;
  logic        in_valid_q;
  logic [39:0] in_data_q;
  logic [4:0]  in_k_q;
  logic [4:0]  in_os_q;
  logic [2:0]  in_count_q;
  logic [2:0]  in_skp_q;
  logic [4:0]  in_reset_before_q;
  logic [4:0]  skp_mark;

  always_comb begin
    skp_mark = '0;
    for (int j = 0; j < WORD_BYTES; j++) begin
      skp_mark[j] = (word_skp == 3'(j + 1));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_q <= 1'b0;
      drain_q <= 1'b0;
      in_valid_q <= 1'b0;
      in_data_q <= '0;
      in_k_q <= '0;
      in_os_q <= '0;
      in_count_q <= '0;
      in_skp_q <= '0;
      in_reset_before_q <= '0;
    end else begin
      start_q <= tx_start;
      drain_q <= tx_drain;
      in_valid_q <= word_valid;
      in_data_q <= word_data;
      in_k_q <= word_k;
      in_os_q <= word_os;
      in_count_q <= word_count;
      in_skp_q <= word_skp;
      in_reset_before_q <= is_8b10b(core_rate) ? skp_mark : 5'd0;
    end
  end

  // SCRAMBLER
  logic        scrambled_valid;
  logic [39:0] scrambled_data;
  logic [4:0]  scrambled_k;
  logic [4:0]  scrambled_os;
  logic [2:0]  scrambled_count;
  logic [2:0]  scrambled_skp;

  lsp_scrambler #(
    .SIDE_WIDTH (3)
  ) u_scrambler (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .rate            (core_rate),
    .lane_number     (lane_number),
    .in_valid        (in_valid_q),
    .in_data         (in_data_q),
    .in_k            (in_k_q),
    .in_os           (in_os_q),
    .in_count        (in_count_q),
    .in_reset_before (in_reset_before_q),
    .in_side         (in_skp_q),
    .out_valid       (scrambled_valid),
    .out_data        (scrambled_data),
    .out_k           (scrambled_k),
    .out_os          (scrambled_os),
    .out_count       (scrambled_count),
    .out_side        (scrambled_skp)
  );

  // DC BALANCE
  // At 128b/130b the lane counts ones less zeros over the TS1 and TS2 bits it sends and puts DC Balance
  // Symbols in symbols 14 and 15 by the Base Specification's rule. They replace scrambled bytes and are not
  // scrambled. The count starts again while TX is stopped, which is when the lane is in electrical idle, and
  // at an EIEOS that follows a data block.
  localparam logic signed [9:0] BALANCE_LIMIT = 10'sd255;

  logic                   balance_on;
  logic signed [9:0]      balance;
  logic                   ts_open;          // byte 0 of the next word is inside a TS1 or TS2
  logic [3:0]             ts_symbol;        // its symbol number
  logic                   data_last;        // the last block begun is a data block
  logic [1:0]             fix;              // DC Balance Symbols of the set in progress: 0 none, 1 in 15, 2 in 14 and 15
  logic                   fix_ones;         // they reduce ones
  logic signed [9:0]      balance_next;
  logic                   ts_open_next;
  logic [3:0]             ts_symbol_next;
  logic                   data_last_next;
  logic [1:0]             fix_next;
  logic                   fix_ones_next;
  logic [39:0]            balanced_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      balance_on <= 1'b0;
    end else begin
      balance_on <= !is_8b10b(core_rate) && (core_rate != RATE_GEN6);
    end
  end

  always_comb begin
    balance_next = balance;
    ts_open_next = ts_open;
    ts_symbol_next = ts_symbol;
    data_last_next = data_last;
    fix_next = fix;
    fix_ones_next = fix_ones;
    balanced_data = scrambled_data;
    for (int j = 0; j < WORD_BYTES; j++) begin
      logic [7:0] symbol;
      logic       present;
      symbol = scrambled_data[8*j +: 8];
      present = scrambled_valid && (scrambled_count > 3'(j));
      if (present && scrambled_k[j]) begin
        ts_open_next = scrambled_os[j] && ((symbol == OS_TS1) || (symbol == OS_TS2));
        ts_symbol_next = 4'd0;
        if (scrambled_os[j] && (symbol == OS_EIEOS) && data_last_next) begin
          balance_next = 10'sd0;
        end
        data_last_next = !scrambled_os[j];
      end
      if (present && ts_open_next && balance_on) begin
        if ((ts_symbol_next == 4'd14) && (fix_next == 2'd2)) begin
          symbol = fix_ones_next ? 8'h20 : 8'hDF;
        end
        if ((ts_symbol_next == 4'd15) && (fix_next != 2'd0)) begin
          symbol = fix_ones_next ? 8'h08 : 8'hF7;
        end
        balance_next = 10'(int'(balance_next) + 2 * $countones(symbol) - 8);
        if (ts_symbol_next == 4'd11) begin
          fix_ones_next = balance_next > 10'sd0;
          if ((balance_next > 10'sd31) || (balance_next < -10'sd31)) begin
            fix_next = 2'd2;
          end else if ((balance_next > 10'sd15) || (balance_next < -10'sd15)) begin
            fix_next = 2'd1;
          end else begin
            fix_next = 2'd0;
          end
        end
      end
      if (present && ts_open_next) begin
        ts_open_next = ts_symbol_next != 4'd15;
        ts_symbol_next = ts_symbol_next + 4'd1;
      end
      balanced_data[8*j +: 8] = symbol;
    end
    if (balance_next > BALANCE_LIMIT) begin
      balance_next = BALANCE_LIMIT;
    end else if (balance_next < -BALANCE_LIMIT) begin
      balance_next = -BALANCE_LIMIT;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !start_q) begin
      balance <= 10'sd0;
      ts_open <= 1'b0;
      ts_symbol <= 4'd0;
      data_last <= 1'b0;
      fix <= 2'd0;
      fix_ones <= 1'b0;
    end else begin
      balance <= balance_next;
      ts_open <= ts_open_next;
      ts_symbol <= ts_symbol_next;
      data_last <= data_last_next;
      fix <= fix_next;
      fix_ones <= fix_ones_next;
    end
  end

  // FIFO RESETS
  // Holding the write side in reset while tx_start is low empties both FIFOs
  // through the bridge, and the read side follows the lane's active bit.
  logic fifo_core_rst_n_q;
  logic fifo_pclk_rst_n_q;
  logic wr_fifo_rst_n;
  logic rd_fifo_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fifo_core_rst_n_q <= 1'b0;
    end else begin
      fifo_core_rst_n_q <= start_q;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      fifo_pclk_rst_n_q <= 1'b0;
    end else begin
      fifo_pclk_rst_n_q <= pclk_lane_active;
    end
  end

  lsp_fifo_reset_bridge u_fifo_reset_bridge (
    .wr_clk        (core_clk),
    .wr_rst_n      (fifo_core_rst_n_q),
    .rd_clk        (pclk),
    .rd_rst_n      (fifo_pclk_rst_n_q),
    .wr_fifo_rst_n (wr_fifo_rst_n),
    .rd_fifo_rst_n (rd_fifo_rst_n)
  );

  // GEARBOX FIFOS
  // Words alternate between two FIFOs so that the pclk side can take two
  // words in one cycle, which 64 GT/s needs.
  logic                   write_turn_q;
  logic [ENTRY_WIDTH-1:0] entry;
  logic                   write_a;
  logic                   write_b;
  logic                   full_a;
  logic                   full_b;
  logic [LEVEL_WIDTH-1:0] wr_level_a;
  logic [LEVEL_WIDTH-1:0] wr_level_b;
  logic [ENTRY_WIDTH-1:0] head_a;
  logic [ENTRY_WIDTH-1:0] head_b;
  logic                   empty_a;
  logic                   empty_b;
  logic [LEVEL_WIDTH-1:0] rd_level_a;
  logic [LEVEL_WIDTH-1:0] rd_level_b;
  logic                   pop_a;
  logic                   pop_b;

  // A word holds at most one block start, because blocks are 16 bytes, so
  // the os flag of that byte stands for the word.
  assign entry = {scrambled_skp, scrambled_count, |(scrambled_os & scrambled_k), scrambled_k, balanced_data};
  assign write_a = scrambled_valid && !write_turn_q;
  assign write_b = scrambled_valid && write_turn_q;

  always_ff @(posedge core_clk) begin
    if (!wr_fifo_rst_n) begin
      write_turn_q <= 1'b0;
    end else if (scrambled_valid) begin
      write_turn_q <= !write_turn_q;
    end
  end

  lsp_async_fifo #(
    .WIDTH      (ENTRY_WIDTH),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) u_fifo_a (
    .wr_clk   (core_clk),
    .wr_rst_n (wr_fifo_rst_n),
    .wr_en    (write_a),
    .wr_data  (entry),
    .wr_full  (full_a),
    .wr_level (wr_level_a),
    .rd_clk   (pclk),
    .rd_rst_n (rd_fifo_rst_n),
    .rd_en    (pop_a),
    .rd_data  (head_a),
    .rd_empty (empty_a),
    .rd_level (rd_level_a)
  );

  lsp_async_fifo #(
    .WIDTH      (ENTRY_WIDTH),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) u_fifo_b (
    .wr_clk   (core_clk),
    .wr_rst_n (wr_fifo_rst_n),
    .wr_en    (write_b),
    .wr_data  (entry),
    .wr_full  (full_b),
    .wr_level (wr_level_b),
    .rd_clk   (pclk),
    .rd_rst_n (rd_fifo_rst_n),
    .rd_en    (pop_b),
    .rd_data  (head_b),
    .rd_empty (empty_b),
    .rd_level (rd_level_b)
  );

  // CORE STATUS
  logic [LEVEL_WIDTH:0] occupancy;
  logic                 room_q;
  logic                 idle_q;
  logic                 pclk_idle;
  logic                 pclk_underrun;
  logic                 underrun_seen_q;
  logic                 underrun_q;

  assign occupancy = {1'b0, wr_level_a} + {1'b0, wr_level_b} + (LEVEL_WIDTH + 1)'(in_valid_q) + (LEVEL_WIDTH + 1)'(scrambled_valid);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      room_q <= 1'b0;
      idle_q <= 1'b1;
      underrun_seen_q <= 1'b0;
      underrun_q <= 1'b0;
    end else begin
      room_q <= wr_fifo_rst_n && !full_a && !full_b && (occupancy <= ROOM_LIMIT);
      idle_q <= !in_valid_q && !scrambled_valid && (wr_level_a == '0) && (wr_level_b == '0) && pclk_idle;
      underrun_seen_q <= pclk_underrun;
      underrun_q <= pclk_underrun && !underrun_seen_q;
    end
  end

  assign room = room_q;
  assign tx_idle = idle_q;
  assign underrun = underrun_q;

  // PCLK SIDE
  logic drain_pclk;
  logic gearbox_idle;
  logic gearbox_underrun;

  lsp_sync u_drain_sync (
    .clk (pclk),
    .d   (drain_q),
    .q   (drain_pclk)
  );

  lsp_sync u_idle_sync (
    .clk (core_clk),
    .d   (gearbox_idle),
    .q   (pclk_idle)
  );

  lsp_sync u_underrun_sync (
    .clk (core_clk),
    .d   (gearbox_underrun),
    .q   (pclk_underrun)
  );

  lsp_tx_gearbox #(
    .ENTRY_WIDTH (ENTRY_WIDTH),
    .LEVEL_WIDTH (LEVEL_WIDTH)
  ) u_gearbox (
    .pclk                (pclk),
    .rst_n               (rd_fifo_rst_n),
    .pclk_rst_n          (pclk_rst_n),
    .rate                (pclk_rate),
    .release_ok          (release_ok),
    .drain               (drain_pclk),
    .head_a              (head_a),
    .empty_a             (empty_a),
    .level_a             (rd_level_a),
    .pop_a               (pop_a),
    .head_b              (head_b),
    .empty_b             (empty_b),
    .level_b             (rd_level_b),
    .pop_b               (pop_b),
    .fifo_ready          (fifo_ready),
    .idle                (gearbox_idle),
    .underrun            (gearbox_underrun),
    .pipe_tx_data        (pipe_tx_data),
    .pipe_tx_datak       (pipe_tx_datak),
    .pipe_tx_data_valid  (pipe_tx_data_valid),
    .pipe_tx_start_block (pipe_tx_start_block),
    .pipe_tx_sync_header (pipe_tx_sync_header),
    .pipe_tx_elec_idle   (pipe_tx_elec_idle)
  );

endmodule
