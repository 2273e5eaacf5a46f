// RX gearbox that packs FIFO entries into 5-byte lane words on core_clk.
module lsp_rx_gearbox
  import lsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        discard,          // drop every entry and emit nothing
  input  logic        rearm,            // drop the framing marks held or due
  input  logic        epoch,
  input  logic        head_valid,       // FIFO not empty
  input  logic [63:0] head_data,
  input  logic [1:0]  head_k,
  input  logic        head_os,
  input  logic [1:0]  head_size,
  input  logic        head_skp,         // marker without bytes for a removed SKP set
  input  logic        head_frame_end,
  input  logic        head_eios_end,
  input  logic        head_epoch,
  output logic        pop,
  output logic        word_valid,
  output logic [39:0] word_data,
  output logic [4:0]  word_k,
  output logic [4:0]  word_os,
  output logic [2:0]  word_count,
  output logic        word_skp,         // byte 0 follows a removed SKP ordered set
  output logic        word_frame,       // byte 0 follows the framing ordered set
  output logic        word_frame_end,   // the word ends the framing ordered set
  output logic        word_eios_end,    // the word ends an EIOS
  output logic        empty             // no byte held in the buffer or the word register
);

  localparam int HOLD = 7;              // residue after a word: at most 4 held plus 8 taken less 5
  localparam int SPAN = 12;             // bytes seen in one cycle: at most 4 held plus 8 taken
  localparam int FLAG_HOLD = 5;         // flags come only with entry bytes 0 and 1, so they never sit above byte 4

  // BUFFER
  logic [HOLD-1:0][7:0] hold_data;
  logic [FLAG_HOLD-1:0] hold_k;
  logic [FLAG_HOLD-1:0] hold_os;
  logic [2:0]           hold_count;
  logic                 hold_frame_end;   // the last held byte ends the framing ordered set
  logic                 hold_eios_end;    // the last held byte ends an EIOS
  logic                 after_skp;        // the next word starts after a removed SKP set
  logic                 after_frame;      // the next word starts after the framing ordered set

  // HEAD ENTRY
  logic [3:0] head_bytes;
  logic       head_framing;             // frame end written since the last re-arm

  assign head_framing = head_frame_end && (head_epoch == epoch);

  always_comb begin
    case (head_size)
      2'd0: head_bytes = 4'd1;
      2'd1: head_bytes = 4'd2;
      2'd2: head_bytes = 4'd4;
      default: head_bytes = 4'd8;
    endcase
  end

  // WORD DECISION
  // A word leaves when five bytes are there. A shorter word leaves only where
  // the stream requires it: before a removed SKP set and after the last byte
  // of the framing ordered set or an EIOS. Each decision depends on stream
  // position alone, so every lane frames its words alike.
  // A SKP marker is taken in the same cycle as the word that empties the
  // buffer, so at 64 GT/s it costs no cycle of its own while entries wait.
  logic       hold_full;
  logic       hold_end;
  logic       take_marker;
  logic       take_entry;
  logic [3:0] total;
  logic       head_end;
  logic       emit_five;
  logic       emit_rest;
  logic       emit;
  logic [3:0] residue;
  logic       ends_frame;
  logic       ends_eios;

  assign hold_full = hold_count >= 3'd5;
  assign hold_end = hold_frame_end || hold_eios_end;
  assign take_marker = !discard && head_valid && head_skp && (hold_count <= 3'd5);
  assign take_entry = !discard && head_valid && !head_skp && !hold_full && !hold_end;
  assign pop = discard ? head_valid : (take_marker || take_entry);
  assign total = {1'b0, hold_count} + (take_entry ? head_bytes : 4'd0);
  assign head_end = head_framing || head_eios_end;
  assign emit_five = total >= 4'd5;
  assign emit_rest = !emit_five && (hold_count != 3'd0) && (hold_end || take_marker || (take_entry && head_end));
  assign emit = !discard && (emit_five || emit_rest);
  assign residue = emit_five ? (total - 4'd5) : (emit_rest ? 4'd0 : total);

  always_comb begin
    ends_frame = 1'b0;
    ends_eios = 1'b0;
    if (hold_count <= 3'd5) begin
      ends_frame = hold_frame_end;
      ends_eios = hold_eios_end;
    end
    if (take_entry && (total <= 4'd5)) begin
      ends_frame = head_framing;
      ends_eios = head_eios_end;
    end
  end

  // BYTE STEERING
  // Byte p of the cycle is held byte p below the held count, else byte p less
  // the held count of the head entry.
  logic [SPAN-1:0][7:0] span_data;
  logic [SPAN-1:0]      span_k;
  logic [SPAN-1:0]      span_os;

  always_comb begin
    for (int p = 0; p < SPAN; p++) begin
      span_data[p] = 8'h00;
      span_k[p] = 1'b0;
      span_os[p] = 1'b0;
      if (p < HOLD && 3'(p) < hold_count) begin
        span_data[p] = hold_data[p];
        if (p < FLAG_HOLD) begin
          span_k[p] = hold_k[p];
          span_os[p] = hold_os[p];
        end
      end else begin
        for (int c = 0; c <= 4; c++) begin
          if (p >= c && p - c < 8 && hold_count == 3'(c)) begin
            span_data[p] = head_data[8*(p-c) +: 8];
            span_k[p] = (p - c < 2) ? head_k[p-c] : 1'b0;
            span_os[p] = (p == c) ? head_os : 1'b0;
          end
        end
      end
    end
  end

  // A word that begins another EIEOS does not take the mark. The aligner
  // ends framing on each EIEOS of a run, so the mark goes to the word after
  // the last one.
  logic starts_eieos;

  assign starts_eieos = span_os[0] && (span_data[0] == OS_EIEOS);

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      hold_data <= '0;
      hold_k <= '0;
      hold_os <= '0;
      hold_count <= '0;
      hold_frame_end <= 1'b0;
      hold_eios_end <= 1'b0;
      after_skp <= 1'b0;
      after_frame <= 1'b0;
    end else begin
      for (int m = 0; m < HOLD; m++) begin
        hold_data[m] <= emit_five ? span_data[m+5] : span_data[m];
      end
      for (int m = 0; m < FLAG_HOLD; m++) begin
        hold_k[m] <= emit_five ? span_k[m+5] : span_k[m];
        hold_os[m] <= emit_five ? span_os[m+5] : span_os[m];
      end
      hold_count <= residue[2:0];
      hold_frame_end <= (residue != 4'd0) && !rearm && (take_entry ? head_framing : hold_frame_end);
      hold_eios_end <= (residue != 4'd0) && (take_entry ? head_eios_end : hold_eios_end);
      if (take_marker) begin
        after_skp <= 1'b1;
      end else if (emit) begin
        after_skp <= 1'b0;
      end
      if (rearm) begin
        after_frame <= 1'b0;
      end else if (emit) begin
        after_frame <= ends_frame;
      end
    end
  end

  // WORD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_k <= '0;
      word_os <= '0;
      word_count <= '0;
      word_skp <= 1'b0;
      word_frame <= 1'b0;
      word_frame_end <= 1'b0;
      word_eios_end <= 1'b0;
    end else begin
      word_valid <= emit;
      for (int i = 0; i < 5; i++) begin
        word_data[8*i +: 8] <= span_data[i];
        word_k[i] <= span_k[i];
        word_os[i] <= span_os[i];
      end
      word_count <= emit_five ? 3'd5 : total[2:0];
      word_skp <= after_skp;
      word_frame <= after_frame && !starts_eieos && !rearm;
      word_frame_end <= emit && ends_frame && !rearm;
      word_eios_end <= emit && ends_eios;
    end
  end

  assign empty = (hold_count == 3'd0) && !word_valid;

endmodule
