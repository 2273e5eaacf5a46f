// PIPE receive register and ordered-set aligner that builds the RX FIFO entries.
module lsp_rx_align
  import lsp_pkg::*;
(
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        fifo_rst_n,       // write side of the FIFO reset bridge
  input  logic [2:0]  rate,
  input  logic        lane_active,
  input  logic        frame,            // framing allowed, low while the top holds it off
  input  logic        rearm,            // frame again on the next set received whole, as after lock
  input  logic        stream_start,     // a rate change has ended, and the partner's new stream follows
  input  logic [63:0] pipe_rx_data,
  input  logic        pipe_rx_datak,    // K flag of byte 0, the only one at 8b/10b
  input  logic        pipe_rx_valid,
  input  logic        pipe_rx_data_valid,
  input  logic        pipe_rx_start_block,
  input  logic [1:0]  pipe_rx_sync_header,
  output logic        entry_valid,
  output logic [63:0] entry_data,
  output logic [1:0]  entry_k,          // K flags of bytes 0 and 1
  output logic        entry_os,         // byte 0 starts an ordered-set block
  output logic [1:0]  entry_size,       // 1, 2, 4 or 8 bytes as 0 to 3
  output logic        entry_skp,        // marker without bytes: a SKP ordered set was removed here
  output logic        entry_frame_end,  // the last byte ends the framing ordered set
  output logic        entry_eios_end    // the last byte ends an EIOS
);

  // PIPE INPUT REGISTER
  logic [63:0] rx_data;
  logic        rx_datak;
  logic        rx_valid;
  logic        rx_data_valid;
  logic        rx_start_block;
  logic [1:0]  rx_sync_header;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      rx_data <= '0;
      rx_datak <= 1'b0;
      rx_valid <= 1'b0;
      rx_data_valid <= 1'b0;
      rx_start_block <= 1'b0;
      rx_sync_header <= '0;
    end else begin
      rx_data <= pipe_rx_data;
      rx_datak <= pipe_rx_datak;
      rx_valid <= pipe_rx_valid;
      rx_data_valid <= pipe_rx_data_valid;
      rx_start_block <= pipe_rx_start_block;
      rx_sync_header <= pipe_rx_sync_header;
    end
  end

  // ALIGNER STATE
  logic [2:0] rate_seen;                // rate of the symbols the state below describes
  logic       com_held;                 // 8b/10b: a COM waits for the next symbol
  logic       in_skp;                   // inside a SKP ordered set being removed
  logic [3:0] os_left;                  // units still to come in an EIEOS, TS1, TS2 or EIOS
  logic       os_is_eios;
  logic       framed;                   // words framed since lock was gained or framing was allowed
  logic       os_whole;                 // the set in progress began while framing was allowed
  logic       frame_open;               // 128b/130b: a framing EIEOS ended and no other block has begun
  logic [3:0] surplus;                  // signed, saturating
  logic [3:0] surplus_next;

  logic       low_rate;
  logic       lane_up;
  logic       take;
  logic [7:0] symbol;
  logic       symbol_com;
  logic       symbol_skp;
  logic       symbol_eie;
  logic       symbol_idl;
  logic       symbol_ts;
  logic       block_os;
  logic       block_skp;
  logic       block_eieos;
  logic       block_eios;
  logic [3:0] block_words_left;         // words of a 16-byte block after its first

  logic       rate_moved;

  assign low_rate = is_8b10b(rate);
  assign rate_moved = rate != rate_seen;
  assign lane_up = lane_active && rx_valid;
  assign take = lane_up && rx_data_valid;
  assign symbol = rx_data[7:0];
  assign symbol_com = rx_datak && (symbol == SYM_COM);
  assign symbol_skp = rx_datak && (symbol == SYM_SKP);
  assign symbol_eie = rx_datak && (symbol == SYM_EIE);
  assign symbol_idl = rx_datak && (symbol == SYM_IDL);
  assign symbol_ts = !rx_datak || (symbol == SYM_PAD);
  assign block_os = rx_start_block && (rx_sync_header == SYNC_OS);
  assign block_skp = block_os && (symbol == OS_SKP);
  assign block_eieos = block_os && (symbol == OS_EIEOS);
  assign block_eios = block_os && (symbol == OS_EIOS);

  always_comb begin
    case (rate)
      RATE_GEN3: block_words_left = 4'd7;
      RATE_GEN4, RATE_GEN5: block_words_left = 4'd3;
      default: block_words_left = 4'd1;
    endcase
  end

  // ENTRY DECISION
  logic       write;
  logic       marker;
  logic       os_last;
  logic       com_held_next;
  logic       in_skp_next;
  logic [3:0] os_left_next;
  logic       os_is_eios_next;
  logic       framed_next;
  logic       frame_open_next;
  logic       os_whole_next;

  assign os_last = os_left == 4'd1;

  // FRAMING
  // Only the first framing ordered set after lock, or after the top allows
  // framing again, ends a word. Later ones pass without a flush, because at
  // 64 GT/s each partial word costs read bandwidth that the training
  // sequences, with an EIEOS every 32 TS, would not give back. At 8b/10b TS1
  // and TS2 frame as well as EIEOS, since a PCIe 1.x partner sends no EIEOS.
  // At 128b/130b an EIEOS followed straight by another one does not close
  // the framing, so every lane frames on the last EIEOS of a run.
  // A set frames only if framing was allowed from its first symbol on,
  // because the core side drops entries while framing is held off, and a
  // set without its COM or block start would leave the descrambler unset.
  // A re-arm clears the framing state ahead of the symbol taken with it, so
  // a set that starts in that cycle is whole and one that ends there is not.
  logic end_here;
  logic frame_ends;
  logic framed_now;
  logic frame_open_now;
  logic os_whole_now;

  assign framed_now = framed && !rearm;
  assign frame_open_now = frame_open && !rearm;
  assign os_whole_now = os_whole && !rearm;
  assign end_here = os_last && !marker && !(low_rate ? com_held : rx_start_block);
  assign frame_ends = end_here && !os_is_eios && !framed_now && frame && os_whole_now && !rate_moved;

  always_comb begin
    write = 1'b0;
    marker = 1'b0;
    com_held_next = com_held;
    in_skp_next = in_skp;
    os_left_next = os_left;
    os_is_eios_next = os_is_eios;
    framed_next = framed_now;
    frame_open_next = frame_open_now;
    os_whole_next = os_whole_now;
    if (take && low_rate) begin
      if (com_held && symbol_skp) begin
        write = 1'b1;
        marker = 1'b1;
        com_held_next = 1'b0;
        in_skp_next = 1'b1;
        os_left_next = 4'd0;
      end else if (com_held) begin
        write = 1'b1;
        com_held_next = symbol_com;
        in_skp_next = 1'b0;
        os_left_next = 4'd0;
        if (symbol_com) begin
          os_whole_next = 1'b1;
        end
        if (symbol_eie || symbol_ts) begin
          os_left_next = 4'd14;
          os_is_eios_next = 1'b0;
        end
        if (symbol_idl) begin
          os_left_next = 4'd2;
          os_is_eios_next = 1'b1;
        end
      end else if (in_skp && symbol_skp) begin
        in_skp_next = 1'b1;
      end else if (symbol_com) begin
        com_held_next = 1'b1;
        in_skp_next = 1'b0;
        os_whole_next = 1'b1;
      end else begin
        write = 1'b1;
        in_skp_next = 1'b0;
        if (os_left != 4'd0) begin
          os_left_next = os_left - 4'd1;
        end
      end
    end
    if (take && !low_rate) begin
      if (rx_start_block) begin
        write = 1'b1;
        marker = block_skp;
        in_skp_next = block_skp;
        os_left_next = 4'd0;
        frame_open_next = 1'b0;
        if (frame_open_now && !block_eieos) begin
          framed_next = 1'b1;
        end
        if (block_eieos || block_eios) begin
          os_left_next = block_words_left;
          os_is_eios_next = block_eios;
          os_whole_next = 1'b1;
        end
      end else if (!in_skp) begin
        write = 1'b1;
        if (os_left != 4'd0) begin
          os_left_next = os_left - 4'd1;
        end
      end
    end
    if (write && frame_ends) begin
      framed_next = low_rate;
      frame_open_next = !low_rate;
    end
    // Loss of lock and a change of rate drop a held COM and any partial
    // ordered set, since the symbols that follow belong to another stream.
    if (!lane_up || rate_moved) begin
      com_held_next = 1'b0;
      in_skp_next = 1'b0;
      os_left_next = 4'd0;
    end
    if (!lane_up || !frame || rate_moved) begin
      framed_next = 1'b0;
      frame_open_next = 1'b0;
      os_whole_next = 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!fifo_rst_n) begin
      rate_seen <= RATE_GEN1;
      com_held <= 1'b0;
      in_skp <= 1'b0;
      os_left <= '0;
      os_is_eios <= 1'b0;
      framed <= 1'b0;
      frame_open <= 1'b0;
      os_whole <= 1'b0;
    end else begin
      rate_seen <= rate;
      com_held <= com_held_next;
      in_skp <= in_skp_next;
      os_left <= os_left_next;
      os_is_eios <= os_is_eios_next;
      framed <= framed_next;
      frame_open <= frame_open_next;
      os_whole <= os_whole_next;
    end
  end

  // ELASTIC BUFFER SHIFT
  // A partner sends COM and three SKP, and each SKP symbol that the PHY's
  // elastic buffer adds or removes shifts the rest of the lane's stream by a
  // symbol against the other lanes. The count restarts with lock, where the
  // elastic buffer starts half full, and with the stream that follows a rate
  // change. It follows every symbol while the lane has lock, also with the
  // lane inactive or the core side in reset, since neither touches the PHY.
  // The deskew times the framing set's end with it.
  logic       shift_take;
  logic       shift_com;
  logic       shift_in_skp;
  logic [2:0] shift_rate;
  logic       shift_restart;
  logic [3:0] surplus_step;
  logic [4:0] surplus_sum;

  assign shift_take = rx_valid && rx_data_valid && low_rate;
  assign shift_restart = !rx_valid || (rate != shift_rate) || stream_start;

  always_comb begin
    surplus_step = 4'd0;
    if (shift_take && shift_com && symbol_skp) begin
      surplus_step = 4'b1110;
    end else if (shift_take && shift_in_skp && symbol_skp) begin
      surplus_step = 4'd1;
    end
    surplus_sum = {surplus[3], surplus} + {surplus_step[3], surplus_step};
    if (surplus_sum[4] != surplus_sum[3]) begin
      surplus_next = surplus_sum[4] ? 4'b1000 : 4'b0111;
    end else begin
      surplus_next = surplus_sum[3:0];
    end
    if (shift_restart) begin
      surplus_next = 4'd0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      shift_rate <= RATE_GEN1;
      shift_com <= 1'b0;
      shift_in_skp <= 1'b0;
      surplus <= 4'd0;
    end else begin
      shift_rate <= rate;
      if (shift_restart) begin
        shift_com <= 1'b0;
        shift_in_skp <= 1'b0;
      end else if (shift_take) begin
        shift_com <= symbol_com;
        shift_in_skp <= (shift_com || shift_in_skp) && symbol_skp;
      end
      surplus <= surplus_next;
    end
  end

  logic [3:0] surplus_clipped;

  always_comb begin
    if (!surplus[3] && (surplus > 4'd4)) begin
      surplus_clipped = 4'd4;
    end else if (surplus[3] && (surplus < 4'b1100)) begin
      surplus_clipped = 4'b1100;
    end else begin
      surplus_clipped = surplus;
    end
  end

  // ENTRY
  // At 8b/10b a held COM goes out in byte 0 ahead of the symbol that followed
  // it, or alone when that symbol is another COM.
  assign entry_valid = write && fifo_rst_n;
  // An 8b/10b entry holds at most two bytes, so bits 19:16 carry the shift.
  assign entry_data[63:20] = rx_data[63:20];
  assign entry_data[19:16] = low_rate ? surplus_clipped : rx_data[19:16];
  assign entry_data[15:8] = (low_rate && com_held) ? symbol : rx_data[15:8];
  assign entry_data[7:0] = (low_rate && com_held) ? SYM_COM : symbol;
  assign entry_k[1] = low_rate && com_held && rx_datak;
  assign entry_k[0] = low_rate ? (com_held || rx_datak) : rx_start_block;
  assign entry_os = !low_rate && block_os;
  assign entry_skp = marker;
  assign entry_frame_end = frame_ends;
  assign entry_eios_end = end_here && os_is_eios;

  always_comb begin
    if (low_rate) begin
      entry_size = (com_held && !symbol_com) ? 2'd1 : 2'd0;
    end else begin
      case (rate)
        RATE_GEN3: entry_size = 2'd1;
        RATE_GEN4, RATE_GEN5: entry_size = 2'd2;
        default: entry_size = 2'd3;
      endcase
    end
  end

endmodule
