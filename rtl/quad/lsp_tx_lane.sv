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
  // scrambled. The count is cleared while TX is stopped, which is when the lane is in electrical idle, and at
  // an EIEOS that follows a data block. Positions, sums and the four possible corrections of a word are worked
  // out in a stage of their own, so that the decision at symbol 11 and the symbols it picks fit in the next.
  localparam logic signed [10:0] BALANCE_LIMIT = 11'sd511;

  logic balance_on;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      balance_on <= 1'b0;
    end else begin
      balance_on <= !is_8b10b(core_rate) && (core_rate != RATE_GEN6);
    end
  end

  // POSITIONS IN THE SET
  logic                   ts_open;          // byte 0 of the next word is inside a TS1 or TS2
  logic [3:0]             ts_symbol;        // its symbol number
  logic                   data_last;        // the last block begun is a data block
  logic                   ts_open_next;
  logic [3:0]             ts_symbol_next;
  logic                   data_last_next;
  logic                   clear_here;       // an EIEOS after a data block begins in the word
  logic [4:0]             in_ts;
  logic [4:0][3:0]        number;
  logic [4:0][4:0]        weight;           // ones less zeros of a TS byte, -8 to 8

  always_comb begin
    logic       open;
    logic [3:0] symbol_number;
    logic       last_data;
    open = ts_open;
    symbol_number = ts_symbol;
    last_data = data_last;
    clear_here = 1'b0;
    for (int j = 0; j < WORD_BYTES; j++) begin
      logic [7:0] symbol;
      logic       present;
      symbol = scrambled_data[8*j +: 8];
      present = scrambled_valid && (scrambled_count > 3'(j));
      if (present && scrambled_k[j]) begin
        open = scrambled_os[j] && ((symbol == OS_TS1) || (symbol == OS_TS2));
        symbol_number = 4'd0;
        if (scrambled_os[j] && (symbol == OS_EIEOS) && last_data) begin
          clear_here = 1'b1;
        end
        last_data = !scrambled_os[j];
      end
      in_ts[j] = present && open && balance_on;
      number[j] = symbol_number;
      weight[j] = in_ts[j] ? 5'({4'($countones(symbol)), 1'b0} - 5'd8) : 5'd0;
      if (present && open) begin
        open = symbol_number != 4'd15;
        symbol_number = symbol_number + 4'd1;
      end
    end
    ts_open_next = open;
    ts_symbol_next = symbol_number;
    data_last_next = last_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !start_q) begin
      ts_open <= 1'b0;
      ts_symbol <= 4'd0;
      data_last <= 1'b0;
    end else begin
      ts_open <= ts_open_next;
      ts_symbol <= ts_symbol_next;
      data_last <= data_last_next;
    end
  end

  // SUMS AND CORRECTIONS
  // A set spans at least four words, so an EIEOS that clears the balance has no TS byte before it in its word.
  logic                   eleven_here;
  logic [4:0]             at_14;
  logic [4:0]             at_15;
  logic signed [6:0]      sum_to_eleven;
  logic signed [6:0]      sum_all;
  logic signed [5:0]      weight_14;
  logic signed [5:0]      weight_15;
  logic signed [6:0]      fix_two_ones;     // correction when both symbols reduce ones
  logic signed [6:0]      fix_two_zeros;
  logic signed [6:0]      fix_one_ones;     // correction when symbol 15 alone reduces ones
  logic signed [6:0]      fix_one_zeros;

  always_comb begin
    logic signed [6:0] part [WORD_BYTES];
    logic signed [6:0] all [WORD_BYTES];
    eleven_here = 1'b0;
    weight_14 = 6'sd0;
    weight_15 = 6'sd0;
    for (int j = 0; j < WORD_BYTES; j++) begin
      all[j] = 7'(signed'(weight[j]));
      part[j] = (number[j] <= 4'd11) ? all[j] : 7'sd0;
      at_14[j] = in_ts[j] && (number[j] == 4'd14);
      at_15[j] = in_ts[j] && (number[j] == 4'd15);
      if (in_ts[j] && (number[j] == 4'd11)) begin
        eleven_here = 1'b1;
      end
      if (at_14[j]) begin
        weight_14 = 6'(signed'(weight[j]));
      end
      if (at_15[j]) begin
        weight_15 = 6'(signed'(weight[j]));
      end
    end
    sum_to_eleven = (part[0] + part[1]) + (part[2] + part[3]) + part[4];
    sum_all = (all[0] + all[1]) + (all[2] + all[3]) + all[4];
    fix_one_ones = (|at_15) ? -7'sd6 - 7'(weight_15) : 7'sd0;
    fix_one_zeros = (|at_15) ? 7'sd6 - 7'(weight_15) : 7'sd0;
    fix_two_ones = fix_one_ones + ((|at_14) ? -7'sd6 - 7'(weight_14) : 7'sd0);
    fix_two_zeros = fix_one_zeros + ((|at_14) ? 7'sd6 - 7'(weight_14) : 7'sd0);
  end

  // BALANCE STAGE
  logic                   staged_valid;
  logic [39:0]            staged_data;
  logic [4:0]             staged_k;
  logic [4:0]             staged_os;
  logic [2:0]             staged_count;
  logic [2:0]             staged_skp;
  logic                   staged_clear;
  logic                   staged_eleven;
  logic [4:0]             staged_14;
  logic [4:0]             staged_15;
  logic signed [6:0]      staged_to_eleven;
  logic signed [6:0]      staged_all;
  logic signed [6:0]      staged_two_ones;
  logic signed [6:0]      staged_two_zeros;
  logic signed [6:0]      staged_one_ones;
  logic signed [6:0]      staged_one_zeros;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      staged_valid <= 1'b0;
      staged_k <= '0;
      staged_os <= '0;
      staged_count <= '0;
      staged_clear <= 1'b0;
      staged_eleven <= 1'b0;
      staged_14 <= '0;
      staged_15 <= '0;
    end else begin
      staged_valid <= scrambled_valid;
      staged_k <= scrambled_k;
      staged_os <= scrambled_os;
      staged_count <= scrambled_count;
      staged_clear <= clear_here;
      staged_eleven <= eleven_here;
      staged_14 <= at_14;
      staged_15 <= at_15;
    end
  end

  always_ff @(posedge core_clk) begin
    staged_data <= scrambled_data;
    staged_skp <= scrambled_skp;
    staged_to_eleven <= sum_to_eleven;
    staged_all <= sum_all;
    staged_two_ones <= fix_two_ones;
    staged_two_zeros <= fix_two_zeros;
    staged_one_ones <= fix_one_ones;
    staged_one_zeros <= fix_one_zeros;
  end

  // DECISION AND SYMBOLS
  logic [1:0]             fix;              // DC Balance Symbols of the set in progress: 0 none, 1 in 15, 2 in 14 and 15
  logic                   fix_ones;         // they reduce ones
  logic signed [10:0]      balance;
  logic signed [10:0]      start_balance;
  logic signed [10:0]      at_eleven;
  logic [1:0]             fix_now;
  logic                   fix_ones_now;
  logic signed [10:0]      correction;
  logic signed [10:0]      balance_sum;
  logic signed [10:0]      balance_next;
  logic [39:0]            balanced_data;

  always_comb begin
    start_balance = staged_clear ? 11'sd0 : balance;
    at_eleven = start_balance + 11'(staged_to_eleven);
    fix_now = fix;
    fix_ones_now = fix_ones;
    if (staged_eleven) begin
      fix_ones_now = at_eleven > 11'sd0;
      if ((at_eleven > 11'sd31) || (at_eleven < -11'sd31)) begin
        fix_now = 2'd2;
      end else if ((at_eleven > 11'sd15) || (at_eleven < -11'sd15)) begin
        fix_now = 2'd1;
      end else begin
        fix_now = 2'd0;
      end
    end
    case ({fix_now, fix_ones_now})
      3'b011: correction = 11'(staged_one_ones);
      3'b010: correction = 11'(staged_one_zeros);
      3'b101: correction = 11'(staged_two_ones);
      3'b100: correction = 11'(staged_two_zeros);
      default: correction = 11'sd0;
    endcase
    balance_sum = start_balance + 11'(staged_all);
    balance_next = balance_sum + correction;
    if (balance_next > BALANCE_LIMIT) begin
      balance_next = BALANCE_LIMIT;
    end else if (balance_next < -BALANCE_LIMIT) begin
      balance_next = -BALANCE_LIMIT;
    end
    balanced_data = staged_data;
    for (int j = 0; j < WORD_BYTES; j++) begin
      if (staged_14[j] && (fix_now == 2'd2)) begin
        balanced_data[8*j +: 8] = fix_ones_now ? 8'h20 : 8'hDF;
      end
      if (staged_15[j] && (fix_now != 2'd0)) begin
        balanced_data[8*j +: 8] = fix_ones_now ? 8'h08 : 8'hF7;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !start_q) begin
      balance <= 11'sd0;
      fix <= 2'd0;
      fix_ones <= 1'b0;
    end else begin
      balance <= balance_next;
      fix <= fix_now;
      fix_ones <= fix_ones_now;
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
  assign entry = {staged_skp, staged_count, |(staged_os & staged_k), staged_k, balanced_data};
  assign write_a = staged_valid && !write_turn_q;
  assign write_b = staged_valid && write_turn_q;

  always_ff @(posedge core_clk) begin
    if (!wr_fifo_rst_n) begin
      write_turn_q <= 1'b0;
    end else if (staged_valid) begin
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

  assign occupancy = {1'b0, wr_level_a} + {1'b0, wr_level_b} + (LEVEL_WIDTH + 1)'(in_valid_q) + (LEVEL_WIDTH + 1)'(scrambled_valid) +
                     (LEVEL_WIDTH + 1)'(staged_valid);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      room_q <= 1'b0;
      idle_q <= 1'b1;
      underrun_seen_q <= 1'b0;
      underrun_q <= 1'b0;
    end else begin
      room_q <= wr_fifo_rst_n && !full_a && !full_b && (occupancy <= ROOM_LIMIT);
      idle_q <= !in_valid_q && !scrambled_valid && !staged_valid && (wr_level_a == '0) && (wr_level_b == '0) && pclk_idle;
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
