// Receive path of one lane from the PIPE pins to the quad boundary register.
module lsp_rx_lane
  import lsp_pkg::*;
(
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic [2:0]  pclk_rate,
  input  logic        pclk_lane_active,
  input  logic        pclk_frame,
  input  logic        pclk_rearm,
  input  logic        pclk_stream_start,
  input  logic        pclk_epoch,       // re-arms seen on pclk, modulo 2
  input  logic [63:0] pipe_rx_data,
  input  logic [7:0]  pipe_rx_datak,
  input  logic        pipe_rx_valid,
  input  logic        pipe_rx_data_valid,
  input  logic        pipe_rx_start_block,
  input  logic [1:0]  pipe_rx_sync_header,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [2:0]  core_rate,
  input  logic [3:0]  lane_number,
  input  logic        core_frame,
  input  logic        core_epoch,       // re-arms taken on core_clk, modulo 2
  input  logic        core_rearm,
  output logic        word_valid,
  output logic [39:0] word_data,
  output logic [4:0]  word_k,
  output logic [4:0]  word_os,
  output logic [2:0]  word_count,
  output logic        word_frame,
  output logic        word_frame_end,
  output logic        word_skp,
  output logic        word_frame_timed, // the framing set's end, moved by the lane's elastic buffer shift
  output logic        eios_seen,
  output logic        idle,
  output logic        overflow
);

  // FIFO entry: data, K flags of bytes 0 and 1, OS flag of byte 0, size code,
  // the three stream marks and the re-arm count it was written under.
  localparam int ENTRY_WIDTH = 64 + 2 + 1 + 2 + 3 + 1;

  // Sixteen entries cover the pointer round trip (about five entries at
  // 64 GT/s), the gearbox residue and the drift between SKP ordered sets.
  localparam int FIFO_DEPTH_LOG2 = 4;

  // RESET BRIDGE
  logic wr_fifo_rst_n;
  logic rd_fifo_rst_n;

  lsp_fifo_reset_bridge u_reset_bridge (
    .wr_clk        (pclk),
    .wr_rst_n      (pclk_rst_n),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n),
    .wr_fifo_rst_n (wr_fifo_rst_n),
    .rd_fifo_rst_n (rd_fifo_rst_n)
  );

  // PCLK SIDE
  logic        entry_valid;
  logic [63:0] entry_data;
  logic [1:0]  entry_k;
  logic        entry_os;
  logic [1:0]  entry_size;
  logic        entry_skp;
  logic        entry_frame_end;
  logic        entry_eios_end;

  lsp_rx_align u_align (
    .pclk                (pclk),
    .pclk_rst_n          (pclk_rst_n),
    .fifo_rst_n          (wr_fifo_rst_n),
    .rate                (pclk_rate),
    .lane_active         (pclk_lane_active),
    .frame               (pclk_frame),
    .rearm               (pclk_rearm),
    .stream_start        (pclk_stream_start),
    .pipe_rx_data        (pipe_rx_data),
    .pipe_rx_datak       (pipe_rx_datak[0]),
    .pipe_rx_valid       (pipe_rx_valid),
    .pipe_rx_data_valid  (pipe_rx_data_valid),
    .pipe_rx_start_block (pipe_rx_start_block),
    .pipe_rx_sync_header (pipe_rx_sync_header),
    .entry_valid         (entry_valid),
    .entry_data          (entry_data),
    .entry_k             (entry_k),
    .entry_os            (entry_os),
    .entry_size          (entry_size),
    .entry_skp           (entry_skp),
    .entry_frame_end     (entry_frame_end),
    .entry_eios_end      (entry_eios_end)
  );

  // ASYNCHRONOUS FIFO
  logic [ENTRY_WIDTH-1:0]   fifo_wr_data;
  logic                     fifo_full;
  logic [FIFO_DEPTH_LOG2:0] fifo_wr_level;
  logic                     fifo_rd_en;
  logic [ENTRY_WIDTH-1:0]   fifo_rd_data;
  logic                     fifo_empty;
  logic [FIFO_DEPTH_LOG2:0] fifo_rd_level;

  assign fifo_wr_data = {pclk_epoch, entry_eios_end, entry_frame_end, entry_skp, entry_size, entry_os, entry_k, entry_data};

  lsp_async_fifo #(
    .WIDTH      (ENTRY_WIDTH),
    .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) u_fifo (
    .wr_clk   (pclk),
    .wr_rst_n (wr_fifo_rst_n),
    .wr_en    (entry_valid),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_full),
    .wr_level (fifo_wr_level),
    .rd_clk   (core_clk),
    .rd_rst_n (rd_fifo_rst_n),
    .rd_en    (fifo_rd_en),
    .rd_data  (fifo_rd_data),
    .rd_empty (fifo_empty),
    .rd_level (fifo_rd_level)
  );

  // OVERFLOW
  // Drops are passed at most every other pclk cycle, because the pulse
  // synchronizer needs its pulses three core cycles apart. A run of drops
  // shows as fewer pulses.
  logic dropped;
  logic drop_pulse;

  assign dropped = entry_valid && fifo_full;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= dropped && !drop_pulse;
    end
  end

  lsp_pulse_sync u_overflow_sync (
    .src_clk   (pclk),
    .src_rst_n (pclk_rst_n),
    .src_pulse (drop_pulse),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_pulse (overflow)
  );

  // CORE SIDE GEARBOX
  // While the top holds framing off, the gearbox drops every entry, so no
  // word framed before the hold-off reaches the deskew after it and the FIFO
  // starts the next search empty.
  // A re-arm reaches this side before the aligner, so a frame end written
  // under the previous count was framed before the re-arm and is ignored.
  logic        gear_valid;
  logic [39:0] gear_data;
  logic [4:0]  gear_k;
  logic [4:0]  gear_os;
  logic [2:0]  gear_count;
  logic        gear_skp;
  logic        gear_frame;
  logic        gear_frame_end;
  logic        gear_eios_end;
  logic        gear_empty;

  lsp_rx_gearbox u_gearbox (
    .clk            (core_clk),
    .rst_n          (rd_fifo_rst_n),
    .discard        (!core_frame),
    .rearm          (core_rearm),
    .epoch          (core_epoch),
    .head_valid     (!fifo_empty),
    .head_data      (fifo_rd_data[63:0]),
    .head_k         (fifo_rd_data[65:64]),
    .head_os        (fifo_rd_data[66]),
    .head_size      (fifo_rd_data[68:67]),
    .head_skp       (fifo_rd_data[69]),
    .head_frame_end (fifo_rd_data[70]),
    .head_eios_end  (fifo_rd_data[71]),
    .head_epoch     (fifo_rd_data[72]),
    .pop            (fifo_rd_en),
    .word_valid     (gear_valid),
    .word_data      (gear_data),
    .word_k         (gear_k),
    .word_os        (gear_os),
    .word_count     (gear_count),
    .word_skp       (gear_skp),
    .word_frame     (gear_frame),
    .word_frame_end (gear_frame_end),
    .word_eios_end  (gear_eios_end),
    .empty          (gear_empty)
  );

  // DESCRAMBLER AND BOUNDARY REGISTER
  // At 8b/10b the word after a removed SKP set restarts the LFSR, because
  // that set began with a COM.
  logic [4:0] reset_before;
  logic [2:0] marks;

  assign reset_before = {4'b0000, gear_skp && is_8b10b(core_rate)};

  lsp_scrambler #(
    .SIDE_WIDTH (3)
  ) u_descrambler (
    .clk             (core_clk),
    .rst_n           (rd_fifo_rst_n),
    .rate            (core_rate),
    .lane_number     (lane_number),
    .in_valid        (gear_valid),
    .in_data         (gear_data),
    .in_k            (gear_k),
    .in_os           (gear_os),
    .in_count        (gear_count),
    .in_reset_before (reset_before),
    .in_side         ({gear_frame_end, gear_frame, gear_skp}),
    .out_valid       (word_valid),
    .out_data        (word_data),
    .out_k           (word_k),
    .out_os          (word_os),
    .out_count       (word_count),
    .out_side        (marks)
  );

  assign word_skp = marks[0];
  assign word_frame = marks[1];
  assign word_frame_end = marks[2];

  // STATUS
  // An EIOS counts for the drain only once it follows the lane's framing set,
  // since only from there on is it part of the stream the deskew delivers.
  // One that came earlier belongs to a stream the search has dropped, and a
  // lane that frames again after a loss of lock forgets the EIOS of the
  // stream that ended.
  logic marked;
  logic restart;

  assign restart = core_rearm || !core_frame;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      marked <= 1'b0;
      eios_seen <= 1'b0;
    end else begin
      marked <= !restart && (marked || (gear_valid && gear_frame));
      eios_seen <= !restart && ((eios_seen && !(gear_valid && gear_frame)) || (gear_valid && gear_eios_end && (marked || gear_frame)));
    end
  end

  // FRAME END TIMING
  // At 8b/10b the end goes to the deskew's window late by (1 - shift)
  // symbols at Gen1 and by -shift at Gen2, and on time from there up, so
  // lanes on one set show the link skew and at most 6.4 core cycles more for
  // shifts of up to two symbols either way. At Gen2 an unshifted lane keeps
  // the timing of a search without the count. The set's own words keep
  // their timing.
  logic [3:0] frame_surplus;
  logic [5:0] timing_delay;
  logic [5:0] timing_count;
  logic       timing_pending;

  always_ff @(posedge core_clk) begin
    if (!rd_fifo_rst_n) begin
      frame_surplus <= 4'd0;
    end else if (fifo_rd_en && fifo_rd_data[70]) begin
      frame_surplus <= fifo_rd_data[19:16];
    end
  end

  // 6.4 core cycles a symbol at Gen1 and 3.2 at Gen2
  always_comb begin
    timing_delay = 6'd0;
    if (core_rate == RATE_GEN1) begin
      case (frame_surplus)
        4'b0000: timing_delay = 6'd6;
        4'b1111: timing_delay = 6'd13;
        4'b1110: timing_delay = 6'd19;
        4'b1101: timing_delay = 6'd26;
        4'b1100: timing_delay = 6'd32;
        default: timing_delay = 6'd0;
      endcase
    end else if (core_rate == RATE_GEN2) begin
      case (frame_surplus)
        4'b1111: timing_delay = 6'd3;
        4'b1110: timing_delay = 6'd6;
        4'b1101: timing_delay = 6'd10;
        4'b1100: timing_delay = 6'd13;
        default: timing_delay = 6'd0;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rd_fifo_rst_n || restart) begin
      timing_pending <= 1'b0;
      timing_count <= 6'd0;
    end else if (timing_pending) begin
      timing_pending <= timing_count != 6'd1;
      timing_count <= timing_count - 6'd1;
    end else if (word_valid && word_frame_end && (timing_delay != 6'd0)) begin
      timing_pending <= 1'b1;
      timing_count <= timing_delay;
    end
  end

  assign word_frame_timed = (word_valid && word_frame_end && (timing_delay == 6'd0)) ||
                            (timing_pending && (timing_count == 6'd1));

  assign idle = fifo_empty && gear_empty;

endmodule
