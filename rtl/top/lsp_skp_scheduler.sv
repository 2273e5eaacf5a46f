// TX SKP ordered-set scheduler: counts symbol times per lane and places the next SKP.
module lsp_skp_scheduler
  import lsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [2:0]  rate,
  input  logic [31:0] skp_interval,
  input  logic [2:0]  width_log2,
  input  logic        beat_pop,
  input  logic [6:0]  beat_bytes,
  input  logic [4:0]  beat_skp_ok,
  output logic [2:0]  beat_count,
  output logic [2:0]  beat_skp
);

  logic [15:0] symbols;
  logic [15:0] interval_field;
  logic [15:0] interval;
  logic [6:0]  count_full;
  logic [16:0] gap;
  logic [4:0]  candidate;
  logic        found;
  logic [2:0]  position;
  logic [16:0] symbols_sum;

  // SYMBOLS PER LANE IN THE BEAT
  assign count_full = beat_bytes >> width_log2;
  assign beat_count = (count_full > 7'd5) ? 3'd5 : count_full[2:0];

  // INTERVAL
  // The register and the rate change seldom, so the interval in force is held in a register of its own and
  // the comparison below starts from flops.
  assign interval_field = is_8b10b(rate) ? skp_interval[15:0] : skp_interval[31:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval <= 16'd32;
    end else begin
      interval <= (interval_field < 16'd32) ? 16'd32 : interval_field;
    end
  end

  // FIRST DUE AND PERMITTED POSITION
  // Byte j of the beat is due once symbols + j reaches the interval, that is once gap <= j.
  assign gap = {1'b0, interval} - {1'b0, symbols};

  always_comb begin
    for (int j = 0; j < WORD_BYTES; j++) begin
      candidate[j] = beat_skp_ok[j] && (j < int'(beat_count)) && ($signed(gap) <= 17'(j));
    end
  end

  always_comb begin
    found = 1'b0;
    position = 3'd0;
    for (int j = WORD_BYTES - 1; j >= 0; j--) begin
      if (candidate[j]) begin
        found = 1'b1;
        position = 3'(j);
      end
    end
  end

  assign beat_skp = found ? (position + 3'd1) : 3'd0;

  // COUNTER
  assign symbols_sum = {1'b0, symbols} + {14'd0, beat_count};

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      symbols <= 16'd0;
    end else if (beat_pop && found) begin
      symbols <= {13'd0, beat_count - position};
    end else if (beat_pop) begin
      symbols <= symbols_sum[16] ? 16'hFFFF : symbols_sum[15:0];
    end
  end

endmodule
