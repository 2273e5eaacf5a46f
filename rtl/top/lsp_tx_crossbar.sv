// TX crossbar: stripes a link-layer beat onto the physical lanes, with reversal.
module lsp_tx_crossbar
  import lsp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        flush,
  input  logic [2:0]                  width_log2,
  input  logic                        reversal,
  input  logic [LINK_LANES-1:0]       lane_active,
  input  logic                        beat_valid,
  input  logic [BEAT_BYTES*8-1:0]     beat_data,
  input  logic [BEAT_BYTES-1:0]       beat_k,
  input  logic [BEAT_BYTES-1:0]       beat_os,
  input  logic [2:0]                  beat_count,
  input  logic [2:0]                  beat_skp,
  output logic [LINK_LANES-1:0]       lane_valid,
  output logic [LINK_LANES*40-1:0]    lane_data,
  output logic [LINK_LANES*5-1:0]     lane_k,
  output logic [LINK_LANES*5-1:0]     lane_os,
  output logic [LINK_LANES*3-1:0]     lane_count,
  output logic [LINK_LANES*3-1:0]     lane_skp,
  output logic                        empty
);

  logic [7:0] logical_byte [LINK_LANES][WORD_BYTES];
  logic       logical_k [LINK_LANES][WORD_BYTES];
  logic       logical_os [LINK_LANES][WORD_BYTES];

  logic [7:0] stage1_byte [LINK_LANES][WORD_BYTES];
  logic       stage1_k [LINK_LANES][WORD_BYTES];
  logic       stage1_os [LINK_LANES][WORD_BYTES];
  logic       stage1_valid;
  logic [2:0] stage1_count [LINK_LANES];  // one copy for each lane, which reversal routes like the data
  logic [2:0] stage1_skp [LINK_LANES];
  logic [LINK_LANES-1:0] reversal_select;  // copy of the reversal beside each lane's output register

  // STAGE 1: WIDTH
  // Byte j of logical lane l is byte j * W + l of the beat. Lanes at or above W carry zero.
  always_comb begin
    for (int l = 0; l < LINK_LANES; l++) begin
      for (int j = 0; j < WORD_BYTES; j++) begin
        logical_byte[l][j] = 8'd0;
        logical_k[l][j] = 1'b0;
        logical_os[l][j] = 1'b0;
        for (int w = 0; w <= 4; w++) begin
          if ((int'(width_log2) == w) && (l < (1 << w))) begin
            logical_byte[l][j] = beat_data[8 * ((j << w) + l) +: 8];
            logical_k[l][j] = beat_k[(j << w) + l];
            logical_os[l][j] = beat_os[(j << w) + l];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stage1_byte <= logical_byte;
    stage1_k <= logical_k;
    stage1_os <= logical_os;
    for (int l = 0; l < LINK_LANES; l++) begin
      stage1_count[l] <= beat_count;
      stage1_skp[l] <= beat_skp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid && (beat_count != 3'd0);
    end
  end

  // STAGE 2: REVERSAL
  // Physical lane p takes logical lane p, or logical lane 15 - p with reversal. The output registers stand beside
  // their quad, and each lane selects with its own copy of the reversal, a cycle behind the sequencer, which
  // changes it only while TX is stopped.
  always_ff @(posedge clk) begin
    reversal_select <= {LINK_LANES{reversal}};
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LINK_LANES; p++) begin
      for (int j = 0; j < WORD_BYTES; j++) begin
        lane_data[40 * p + 8 * j +: 8] <= reversal_select[p] ? stage1_byte[LINK_LANES - 1 - p][j] : stage1_byte[p][j];
        lane_k[5 * p + j] <= reversal_select[p] ? stage1_k[LINK_LANES - 1 - p][j] : stage1_k[p][j];
        lane_os[5 * p + j] <= reversal_select[p] ? stage1_os[LINK_LANES - 1 - p][j] : stage1_os[p][j];
      end
      lane_count[3 * p +: 3] <= reversal_select[p] ? stage1_count[LINK_LANES - 1 - p] : stage1_count[p];
      lane_skp[3 * p +: 3] <= reversal_select[p] ? stage1_skp[LINK_LANES - 1 - p] : stage1_skp[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= stage1_valid ? lane_active : '0;
    end
  end

  assign empty = !stage1_valid && (lane_valid == '0);

endmodule
