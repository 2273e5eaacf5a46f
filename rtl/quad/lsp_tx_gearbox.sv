// Transmit gearbox on pclk: packs lane words into PIPE words and inserts SKP ordered sets.
module lsp_tx_gearbox
  import lsp_pkg::*;
#(
  parameter int ENTRY_WIDTH = 52,
  parameter int LEVEL_WIDTH = 4
) (
  input  logic                   pclk,
  input  logic                   rst_n,          // read side of the FIFO reset bridge
  input  logic                   pclk_rst_n,     // the lane's own pclk reset
  input  logic [2:0]             rate,
  input  logic                   release_ok,
  input  logic                   drain,

  // FIFO heads, words alternate between the two FIFOs
  input  logic [ENTRY_WIDTH-1:0] head_a,
  input  logic                   empty_a,
  input  logic [LEVEL_WIDTH-1:0] level_a,
  output logic                   pop_a,
  input  logic [ENTRY_WIDTH-1:0] head_b,
  input  logic                   empty_b,
  input  logic [LEVEL_WIDTH-1:0] level_b,
  output logic                   pop_b,

  output logic                   fifo_ready,
  output logic                   idle,
  output logic                   underrun,

  output logic [63:0]            pipe_tx_data,
  output logic [7:0]             pipe_tx_datak,
  output logic                   pipe_tx_data_valid,
  output logic                   pipe_tx_start_block,
  output logic [1:0]             pipe_tx_sync_header,
  output logic                   pipe_tx_elec_idle
);

  // FIFO entry fields
  localparam int DATA_LSB = 0;
  localparam int K_LSB = 40;
  localparam int OS_BIT = 45;       // the word's block start opens an ordered set
  localparam int COUNT_LSB = 46;
  localparam int SKP_LSB = 49;      // v > 0 puts a SKP ordered set before byte v-1

  localparam int BUFFER_BYTES = 16;
  localparam logic [4:0] BUFFER_SIZE = 5'd16;
  localparam int READY_WORDS = 4;
  localparam int HOLD_WORDS = 4;
  localparam logic [2:0] PRIME_CYCLES = 3'd6;

  typedef enum logic [2:0] {
    ACT_NONE,       // nothing on the PIPE word this cycle, lane not sending
    ACT_SKP,        // SKP ordered set word
    ACT_DATA,       // a whole PIPE word from the buffer
    ACT_PAD,        // the last bytes of a drained stream, padded with 00h
    ACT_GAP,        // data valid low, lane still sending
    ACT_FINISH,     // drained, electrical idle from here
    ACT_UNDERRUN    // FIFO ran empty, electrical idle from here
  } action_t;

  // RATE DECODE
  logic             is_8b10b_q;
  logic             gen1_q;
  logic [3:0]       width_q;          // PIPE bytes per word
  logic [7:0]       width_mask_q;
  logic             gap_enable_q;
  logic [4:0]       gap_blocks_q;
  logic [2:0]       skp_last_q;       // index of the last word of a SKP ordered set

  // SEQUENCE STATE
  logic             run_q;
  logic [2:0]       prime_q;
  logic             finished_q;
  logic             underrun_q;
  logic             phase_q;          // Gen1 data valid every other cycle
  logic             skp_active_q;
  logic [2:0]       skp_index_q;
  logic [4:0]       block_count_q;
  logic             turn_q;           // FIFO that holds the next word
  logic             fifo_ready_q;
  logic             idle_q;

  // WORD HOLD, FOUR WORDS IN ORDER
  logic [2:0]             hold_count_q;
  logic [ENTRY_WIDTH-1:0] hold_q [HOLD_WORDS];

  // BYTE BUFFER, BYTE 0 LEADS
  logic [BUFFER_BYTES-1:0][7:0] byte_data_q;
  logic [BUFFER_BYTES-1:0]      byte_k_q;
  logic [BUFFER_BYTES-1:0]      byte_os_q;
  logic [BUFFER_BYTES-1:0]      byte_mark_q;
  logic [4:0]                   fill_q;
  logic [4:0]                   fill_shift_q;    // fill_q less the width, while fill_q >= width

  // PIPE OUTPUT REGISTER
  logic [63:0]      out_data_q;
  logic [7:0]       out_datak_q;
  logic             out_valid_q;
  logic             out_start_q;
  logic [1:0]       out_sync_q;
  logic             out_elec_idle_q;

  // RATE DECODE
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      is_8b10b_q <= 1'b1;
      gen1_q <= 1'b1;
      width_q <= 4'd1;
      width_mask_q <= 8'h01;
      gap_enable_q <= 1'b0;
      gap_blocks_q <= 5'd8;
      skp_last_q <= 3'd3;
    end else begin
      is_8b10b_q <= is_8b10b(rate);
      gen1_q <= (rate == RATE_GEN1);
      width_q <= pipe_bytes(rate);
      case (pipe_bytes(rate))
        4'd1: width_mask_q <= 8'h01;
        4'd2: width_mask_q <= 8'h03;
        4'd4: width_mask_q <= 8'h0F;
        default: width_mask_q <= 8'hFF;
      endcase
      gap_enable_q <= !is_8b10b(rate) && (pipe_bytes(rate) != 4'd8);
      gap_blocks_q <= (rate == RATE_GEN3) ? 5'd8 : 5'd16;
      case (pipe_bytes(rate))
        4'd2: skp_last_q <= 3'd7;
        4'd4: skp_last_q <= 3'd3;
        4'd8: skp_last_q <= 3'd1;
        default: skp_last_q <= 3'd3;
      endcase
    end
  end

  // ACTION
  logic       sending;
  logic       slot_open;
  logic       head_mark;
  logic       head_block;
  logic       gap_due;
  logic       rate_gap;
  logic       enough;
  logic       nothing_left;
  action_t    action;

  assign sending = run_q && (prime_q == 3'd0);
  assign slot_open = !gen1_q || phase_q;
  assign head_mark = byte_mark_q[0] && (fill_q != 5'd0);
  assign head_block = !is_8b10b_q && (fill_q != 5'd0) && (byte_mark_q[0] || byte_k_q[0]);
  assign gap_due = gap_enable_q && (block_count_q == gap_blocks_q);
  assign rate_gap = sending && slot_open && !skp_active_q && gap_due && head_block;
  assign enough = (fill_q >= {1'b0, width_q});
  assign nothing_left = (hold_count_q == 3'd0) && empty_a && empty_b;

  always_comb begin
    action = ACT_NONE;
    if (sending) begin
      if (!slot_open) begin
        action = ACT_GAP;
      end else if (skp_active_q) begin
        action = ACT_SKP;
      end else if (gap_due && head_block) begin
        action = ACT_GAP;
      end else if (head_mark) begin
        action = ACT_SKP;
      end else if (enough) begin
        action = ACT_DATA;
      end else if (drain && nothing_left && (fill_q != 5'd0)) begin
        action = ACT_PAD;
      end else if (drain && nothing_left) begin
        action = ACT_FINISH;
      end else if (drain) begin
        // the tail is still on its way from the FIFO
        action = ACT_GAP;
      end else begin
        action = ACT_UNDERRUN;
      end
    end
  end

  // BUFFER CONSUMPTION
  // Placement is worked out for both outcomes of the PIPE word of this cycle
  // (buffer kept, or shifted by the width), and the late decision picks one.
  // A padded word comes only with the hold empty, so nothing lands then.
  logic                         discard;
  logic                         emit_data;
  logic                         skp_start;
  logic [2:0]                   count0;
  logic [2:0]                   count1;
  logic [1:0][4:0]              fill_case;
  logic [1:0][5:0]              end0_case;
  logic [1:0][5:0]              end1_case;
  logic [1:0]                   take0_case;
  logic [1:0]                   take1_case;
  logic                         take0;
  logic                         take1;
  logic [4:0]                   fill_next;
  logic [1:0][4:0]              shift_case;
  logic [4:0]                   fill_shift_next;

  assign discard = finished_q || underrun_q;
  assign emit_data = (action == ACT_DATA);
  assign skp_start = (action == ACT_SKP) && !skp_active_q;
  assign count0 = hold_q[0][COUNT_LSB +: 3];
  assign count1 = hold_q[1][COUNT_LSB +: 3];
  assign fill_case[0] = fill_q;
  assign fill_case[1] = fill_shift_q;
  assign shift_case[0] = fill_shift_q;
  assign shift_case[1] = fill_shift_q - {1'b0, width_q};

  for (genvar c = 0; c < 2; c++) begin : g_case
    assign end0_case[c] = {1'b0, fill_case[c]} + {3'b000, count0};
    assign end1_case[c] = end0_case[c] + {3'b000, count1};
    assign take0_case[c] = run_q && (hold_count_q != 3'd0) && (end0_case[c] <= {1'b0, BUFFER_SIZE});
    assign take1_case[c] = take0_case[c] && (hold_count_q >= 3'd2) && (end1_case[c] <= {1'b0, BUFFER_SIZE});
  end

  assign take0 = emit_data ? take0_case[1] : take0_case[0];
  assign take1 = emit_data ? take1_case[1] : take1_case[0];

  always_comb begin
    if (action == ACT_PAD) begin
      fill_next = 5'd0;
    end else if (take1) begin
      fill_next = emit_data ? end1_case[1][4:0] : end1_case[0][4:0];
    end else if (take0) begin
      fill_next = emit_data ? end0_case[1][4:0] : end0_case[0][4:0];
    end else begin
      fill_next = emit_data ? fill_case[1] : fill_case[0];
    end
  end

  // the same choice, one width lower, so that the next cycle needs no subtraction
  always_comb begin
    if (action == ACT_PAD) begin
      fill_shift_next = 5'd0 - {1'b0, width_q};
    end else if (take1) begin
      fill_shift_next = (emit_data ? shift_case[1] : shift_case[0]) + {2'b00, count0} + {2'b00, count1};
    end else if (take0) begin
      fill_shift_next = (emit_data ? shift_case[1] : shift_case[0]) + {2'b00, count0};
    end else begin
      fill_shift_next = emit_data ? shift_case[1] : shift_case[0];
    end
  end

  // BYTE BUFFER UPDATE
  logic [1:0][BUFFER_BYTES-1:0][WORD_BYTES-1:0] place0_case;
  logic [1:0][BUFFER_BYTES-1:0][WORD_BYTES-1:0] place1_case;
  logic [BUFFER_BYTES-1:0][WORD_BYTES-1:0]      place0;
  logic [BUFFER_BYTES-1:0][WORD_BYTES-1:0]      place1;
  logic [BUFFER_BYTES-1:0][7:0]                 shifted_data;
  logic [BUFFER_BYTES-1:0]                      shifted_k;
  logic [BUFFER_BYTES-1:0]                      shifted_os;
  logic [BUFFER_BYTES-1:0]                      shifted_mark;
  logic [BUFFER_BYTES-1:0][7:0]                 next_data;
  logic [BUFFER_BYTES-1:0]                      next_k;
  logic [BUFFER_BYTES-1:0]                      next_os;
  logic [BUFFER_BYTES-1:0]                      next_mark;

  // word 0 lands at the fill level and word 1 right behind it
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < BUFFER_BYTES; i++) begin
        for (int j = 0; j < WORD_BYTES; j++) begin
          place0_case[c][i][j] = take0_case[c] && (int'(fill_case[c]) + j == i);
          place1_case[c][i][j] = take1_case[c] && (int'(end0_case[c]) + j == i);
        end
      end
    end
  end

  assign place0 = emit_data ? place0_case[1] : place0_case[0];
  assign place1 = emit_data ? place1_case[1] : place1_case[0];

  always_comb begin
    shifted_data = byte_data_q;
    shifted_k = byte_k_q;
    shifted_os = byte_os_q;
    shifted_mark = byte_mark_q;
    if (emit_data) begin
      case (width_q)
        4'd1: begin
          shifted_data = byte_data_q >> 8;
          shifted_k = byte_k_q >> 1;
          shifted_os = byte_os_q >> 1;
          shifted_mark = byte_mark_q >> 1;
        end
        4'd2: begin
          shifted_data = byte_data_q >> 16;
          shifted_k = byte_k_q >> 2;
          shifted_os = byte_os_q >> 2;
          shifted_mark = byte_mark_q >> 2;
        end
        4'd4: begin
          shifted_data = byte_data_q >> 32;
          shifted_k = byte_k_q >> 4;
          shifted_os = byte_os_q >> 4;
          shifted_mark = byte_mark_q >> 4;
        end
        default: begin
          shifted_data = byte_data_q >> 64;
          shifted_k = byte_k_q >> 8;
          shifted_os = byte_os_q >> 8;
          shifted_mark = byte_mark_q >> 8;
        end
      endcase
    end
    if (skp_start) begin
      shifted_mark[0] = 1'b0;
    end
  end

  // Word 1 is written last so that the unused tail bytes of word 0 never
  // cover it.
  always_comb begin
    next_data = shifted_data;
    next_k = shifted_k;
    next_os = shifted_os;
    next_mark = shifted_mark;
    for (int i = 0; i < BUFFER_BYTES; i++) begin
      for (int j = 0; j < WORD_BYTES; j++) begin
        if (place0[i][j]) begin
          next_data[i] = hold_q[0][DATA_LSB + 8 * j +: 8];
          next_k[i] = hold_q[0][K_LSB + j];
          next_os[i] = hold_q[0][OS_BIT];
          next_mark[i] = (hold_q[0][SKP_LSB +: 3] == 3'(j + 1));
        end
      end
      for (int j = 0; j < WORD_BYTES; j++) begin
        if (place1[i][j]) begin
          next_data[i] = hold_q[1][DATA_LSB + 8 * j +: 8];
          next_k[i] = hold_q[1][K_LSB + j];
          next_os[i] = hold_q[1][OS_BIT];
          next_mark[i] = (hold_q[1][SKP_LSB +: 3] == 3'(j + 1));
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n || discard) begin
      byte_data_q <= '0;
      byte_k_q <= '0;
      byte_os_q <= '0;
      byte_mark_q <= '0;
      fill_q <= 5'd0;
    end else begin
      byte_data_q <= next_data;
      byte_k_q <= next_k;
      byte_os_q <= next_os;
      byte_mark_q <= next_mark;
      fill_q <= fill_next;
    end
  end

  // follows the width while the lane waits, because the rate is set then
  always_ff @(posedge pclk) begin
    if (!rst_n || discard || !run_q) begin
      fill_shift_q <= 5'd0 - {1'b0, width_q};
    end else begin
      fill_shift_q <= fill_shift_next;
    end
  end

  // WORD HOLD AND FIFO POPS
  // Pops look only at the hold level at the start of the cycle, so the FIFO
  // read pointers do not wait for the buffer. Four words cover the cycle of
  // lag at two words a cycle. The hold after each possible take is prepared
  // early, and the take picks one.
  logic                                     pop_first;
  logic                                     pop_second;
  logic [1:0][ENTRY_WIDTH-1:0]              popped;
  logic                                     first_empty;
  logic                                     second_empty;
  logic [2:0][HOLD_WORDS-1:0][ENTRY_WIDTH-1:0] hold_after;
  logic [2:0][2:0]                          count_after;
  logic [2:0]                               popped_count;

  assign popped[0] = turn_q ? head_b : head_a;
  assign popped[1] = turn_q ? head_a : head_b;
  assign first_empty = turn_q ? empty_b : empty_a;
  assign second_empty = turn_q ? empty_a : empty_b;
  assign pop_first = run_q && (hold_count_q <= 3'd3) && !first_empty;
  assign pop_second = pop_first && (hold_count_q <= 3'd2) && !second_empty;
  assign popped_count = {2'b00, pop_first} + {2'b00, pop_second};

  always_comb begin
    if (discard) begin
      pop_a = !empty_a;
      pop_b = !empty_b;
    end else begin
      pop_a = turn_q ? pop_second : pop_first;
      pop_b = turn_q ? pop_first : pop_second;
    end
  end

  always_comb begin
    for (int used = 0; used < 3; used++) begin
      count_after[used] = hold_count_q - 3'(used) + popped_count;
      for (int k = 0; k < HOLD_WORDS; k++) begin
        if (k + used < int'(hold_count_q)) begin
          hold_after[used][k] = hold_q[(k + used) % HOLD_WORDS];
        end else if (k + used == int'(hold_count_q)) begin
          hold_after[used][k] = popped[0];
        end else begin
          hold_after[used][k] = popped[1];
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n || discard) begin
      hold_count_q <= 3'd0;
      for (int k = 0; k < HOLD_WORDS; k++) begin
        hold_q[k] <= '0;
      end
      turn_q <= 1'b0;
    end else begin
      turn_q <= turn_q ^ (pop_first && !pop_second);
      if (take1) begin
        hold_count_q <= count_after[2];
        for (int k = 0; k < HOLD_WORDS; k++) begin
          hold_q[k] <= hold_after[2][k];
        end
      end else if (take0) begin
        hold_count_q <= count_after[1];
        for (int k = 0; k < HOLD_WORDS; k++) begin
          hold_q[k] <= hold_after[1][k];
        end
      end else begin
        hold_count_q <= count_after[0];
        for (int k = 0; k < HOLD_WORDS; k++) begin
          hold_q[k] <= hold_after[0][k];
        end
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      prime_q <= 3'd0;
      finished_q <= 1'b0;
      underrun_q <= 1'b0;
      phase_q <= 1'b1;
      skp_active_q <= 1'b0;
      skp_index_q <= 3'd0;
      block_count_q <= 5'd0;
      idle_q <= 1'b1;
    end else begin
      // Below 64 GT/s a word may carry a single byte, and the buffer takes at most two words a cycle. Six
      // cycles of priming fill the buffer from the words the release guarantees, so a run of short words at
      // the start does not leave a PIPE word short while the FIFO still holds data.
      if (!run_q && !discard && release_ok) begin
        run_q <= 1'b1;
        prime_q <= PRIME_CYCLES;
        idle_q <= 1'b0;
      end else if (prime_q != 3'd0) begin
        prime_q <= prime_q - 3'd1;
      end

      if (action == ACT_FINISH) begin
        run_q <= 1'b0;
        finished_q <= 1'b1;
        idle_q <= 1'b1;
      end

      if (action == ACT_UNDERRUN) begin
        run_q <= 1'b0;
        underrun_q <= 1'b1;
        idle_q <= 1'b1;
      end

      if (sending) begin
        phase_q <= !phase_q;
      end

      if (action == ACT_SKP) begin
        skp_active_q <= (skp_index_q != skp_last_q);
        skp_index_q <= (skp_index_q == skp_last_q) ? 3'd0 : skp_index_q + 3'd1;
      end

      if (rate_gap) begin
        block_count_q <= 5'd0;
      end else if (gap_enable_q && (skp_start || (((action == ACT_DATA) || (action == ACT_PAD)) && byte_k_q[0]))) begin
        block_count_q <= block_count_q + 5'd1;
      end
    end
  end

  // PIPE OUTPUT REGISTER
  logic [63:0] skp_word;
  logic [63:0] buffer_word;
  logic [7:0]  buffer_mask;

  always_comb begin
    skp_word = '0;
    for (int j = 0; j < PIPE_BYTES; j++) begin
      logic [5:0] position;
      case (width_q)
        4'd1: position = {3'b000, skp_index_q} + 6'(j);
        4'd2: position = {2'b00, skp_index_q, 1'b0} + 6'(j);
        4'd4: position = {1'b0, skp_index_q, 2'b00} + 6'(j);
        default: position = {skp_index_q, 3'b000} + 6'(j);
      endcase
      if (width_mask_q[j]) begin
        if (is_8b10b_q) begin
          skp_word[8 * j +: 8] = (position == 6'd0) ? SYM_COM : SYM_SKP;
        end else if (position < 6'd12) begin
          skp_word[8 * j +: 8] = OS_SKP;
        end else if (position == 6'd12) begin
          skp_word[8 * j +: 8] = OS_SKP_END;
        end
      end
    end
  end

  always_comb begin
    buffer_mask = width_mask_q;
    if (action == ACT_PAD) begin
      for (int j = 0; j < PIPE_BYTES; j++) begin
        buffer_mask[j] = (j < fill_q);
      end
    end
    for (int j = 0; j < PIPE_BYTES; j++) begin
      buffer_word[8 * j +: 8] = buffer_mask[j] ? byte_data_q[j] : 8'h00;
    end
  end

  // The PIPE register also takes the pclk reset directly, because the bridge
  // adds a register and the port must idle from the first edge of a reset.
  always_ff @(posedge pclk) begin
    if (!rst_n || !pclk_rst_n) begin
      out_data_q <= '0;
      out_datak_q <= '0;
      out_valid_q <= 1'b0;
      out_start_q <= 1'b0;
      out_sync_q <= 2'b00;
      out_elec_idle_q <= 1'b1;
    end else begin
      out_data_q <= '0;
      out_datak_q <= '0;
      out_valid_q <= 1'b0;
      out_start_q <= 1'b0;
      out_sync_q <= 2'b00;
      case (action)
        ACT_SKP: begin
          out_data_q <= skp_word;
          out_datak_q <= {7'd0, is_8b10b_q};
          out_valid_q <= 1'b1;
          out_start_q <= !is_8b10b_q && (skp_index_q == 3'd0);
          out_sync_q <= (!is_8b10b_q && (skp_index_q == 3'd0)) ? SYNC_OS : 2'b00;
          out_elec_idle_q <= 1'b0;
        end
        ACT_DATA, ACT_PAD: begin
          out_data_q <= buffer_word;
          out_datak_q <= {7'd0, is_8b10b_q && byte_k_q[0]};
          out_valid_q <= 1'b1;
          out_start_q <= !is_8b10b_q && byte_k_q[0];
          if (!is_8b10b_q && byte_k_q[0]) begin
            out_sync_q <= byte_os_q[0] ? SYNC_OS : SYNC_DATA;
          end
          out_elec_idle_q <= 1'b0;
        end
        ACT_GAP: begin
          out_elec_idle_q <= 1'b0;
        end
        default: begin
          out_elec_idle_q <= 1'b1;
        end
      endcase
    end
  end

  // FIFO READY
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      fifo_ready_q <= 1'b0;
    end else begin
      fifo_ready_q <= ({1'b0, level_a} + {1'b0, level_b}) >= (LEVEL_WIDTH + 1)'(READY_WORDS);
    end
  end

  assign fifo_ready = fifo_ready_q;
  assign idle = idle_q;
  assign underrun = underrun_q;
  assign pipe_tx_data = out_data_q;
  assign pipe_tx_datak = out_datak_q;
  assign pipe_tx_data_valid = out_valid_q;
  assign pipe_tx_start_block = out_start_q;
  assign pipe_tx_sync_header = out_sync_q;
  assign pipe_tx_elec_idle = out_elec_idle_q;

endmodule
